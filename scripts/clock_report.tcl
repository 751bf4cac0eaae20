# Clock tree report

# Read the settings
foreach name {CLOCK_DEF CLOCK_CORNER CLOCK_SDC TECH_LEF SC_LEF ADDITIONAL_LEFS ADDITIONAL_LIBS SET_RC_TCL
              CTS_SKEW_LIMIT CTS_MACRO_ADVANCE CTS_MACRO_TOLERANCE} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set; run the report through make"
    exit 1
  }
}
set corner $::env(CLOCK_CORNER)
set lib_variable [string toupper $corner]_LIB_FILES
if {![info exists ::env($lib_variable)]} {
  puts "FAIL setup: no libraries for corner $corner ($lib_variable)"
  exit 1
}
foreach file [list $::env(CLOCK_DEF) $::env(CLOCK_SDC)] {
  if {![file exists $file]} {
    puts "FAIL setup: $file not found"
    exit 1
  }
}

# Read the layout, the libraries of one corner and the constraints behind a built tree
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env($lib_variable) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# Take extracted wires where a parasitics file is given, else estimate them
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  if {![file exists $::env(CLOCK_SPEF)]} {
    puts "FAIL setup: $::env(CLOCK_SPEF) not found"
    exit 1
  }
  read_spef $::env(CLOCK_SPEF)
  set wires "extracted from $::env(CLOCK_SPEF)"
} else {
  source $::env(SET_RC_TCL)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set wires "estimated from placement"
}
puts "Clock report of $::env(CLOCK_DEF), $corner corner, wires $wires"

# Print and count each verdict
set failures 0
proc result {name ok detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

# Sort the clock pins of registers and macros by clock
set register_arrivals [dict create]
set register_slews [dict create]
set macro_arrivals {}
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    continue
  }
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {[string match fakeram* $master] && [get_property $pin lib_pin_name] eq "clk"} {
    lappend macro_arrivals [list [get_full_name $cell] $arrival [get_full_name $clocks]]
  } elseif {[regexp {^(DFF|SDF)} $master] && [get_property $pin lib_pin_name] eq "CLK"} {
    dict lappend register_arrivals [get_full_name [lindex $clocks 0]] $arrival
    dict lappend register_slews [get_full_name [lindex $clocks 0]] [get_property $pin slew_max_rise]
  }
}

# Report insertion delay and skew at the registers of each clock
puts [format "%-6s %9s %9s %9s %9s %9s %11s" clock registers "min ps" "mean ps" "max ps" "skew ps" "max slew ps"]
set means [dict create]
foreach clock [lsort [dict keys $register_arrivals]] {
  set arrivals [lsort -real [dict get $register_arrivals $clock]]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  dict set means $clock $mean
  set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  puts [format "%-6s %9d %9.1f %9.1f %9.1f %9.1f %11.1f" $clock [llength $arrivals] [lindex $arrivals 0] $mean \
    [lindex $arrivals end] $skew [tcl::mathfunc::max {*}[dict get $register_slews $clock]]]
}
foreach clock [lsort [dict keys $register_arrivals]] {
  set arrivals [lsort -real [dict get $register_arrivals $clock]]
  set skew [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
  result "skew $clock" [expr {$skew <= $::env(CTS_SKEW_LIMIT)}] \
    [format "%.1f ps across %d registers (limit %s ps)" $skew [llength $arrivals] $::env(CTS_SKEW_LIMIT)]
}
if {[dict size $register_arrivals] == 0} {
  result skew 0 "no clocked register found"
}

# Report the macros' arrival against the mean of their clock's registers. The
# advance is planned at the slow corner, and only reported at the others.
puts [format "%-72s %9s %11s" macro "clock ps" "advance ps"]
set strays {}
foreach item [lsort -index 0 $macro_arrivals] {
  lassign $item name arrival clock
  if {![dict exists $means $clock]} {
    lappend strays "$name on $clock, which clocks no register"
    continue
  }
  set advance [expr {[dict get $means $clock] - $arrival}]
  puts [format "%-72s %9.1f %11.1f" $name $arrival $advance]
  if {abs($advance - $::env(CTS_MACRO_ADVANCE)) > $::env(CTS_MACRO_TOLERANCE)} {
    lappend strays [format "%s %.1f ps" $name $advance]
  }
}
if {[llength $macro_arrivals] == 0} {
  result "macro advance" 0 "no clocked macro found"
} elseif {$corner eq "slow"} {
  result "macro advance" [expr {[llength $strays] == 0}] \
    [format "%d macros within %s ps of the planned %s ps%s" [expr {[llength $macro_arrivals] - [llength $strays]}] \
      $::env(CTS_MACRO_TOLERANCE) $::env(CTS_MACRO_ADVANCE) \
      [expr {[llength $strays] ? "; off: [join [lrange $strays 0 4] {, }]" : ""}]]
} else {
  puts "Macro advance is planned at the slow corner and not judged at the $corner corner"
}

if {$failures > 0} {
  puts "clock_report: $failures checks failed"
  exit 1
}
puts "clock_report: all checks passed"
