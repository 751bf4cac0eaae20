# Spare cell map and rules

# Read the settings and the layout
foreach name {SPARE_DEF SPARE_MAP_REPORT SPARE_REACH SPARE_SHARE_MIN_PCT SPARE_FLOPS_PER_CLOCK_MIN TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set; run the check through make"
    exit 1
  }
}
if {![file exists $::env(SPARE_DEF)]} {
  puts "FAIL setup: $::env(SPARE_DEF) not found"
  exit 1
}
set flop_minimum $::env(SPARE_FLOPS_PER_CLOCK_MIN)
if {![string is integer -strict $flop_minimum] || $flop_minimum < 1} {
  puts "FAIL setup: SPARE_FLOPS_PER_CLOCK_MIN is '$flop_minimum', not a count of 1 or more"
  exit 1
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(SPARE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach $::env(SPARE_REACH)
puts "Checking the spare cells of $::env(SPARE_DEF)"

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

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Give up to five examples from a list
proc examples {items} {
  set text [join [lrange $items 0 4] ", "]
  if {[llength $items] > 5} {
    append text ", ..."
  }
  return $text
}

# Give the middle of an instance
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_tie {inst} {
  return [expr {[[$inst getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}

# Find what drives a net: an input port or a cell's output pin
proc net_driver {net} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  return ""
}

# A spare cell is in use once an input other than its clock and scan pins
# leaves its tie cell
proc in_use {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[is_flop $inst] && [[$iterm getMTerm] getName] in {CLK SI SE}} {
      continue
    }
    set driver [net_driver [$iterm getNet]]
    if {[lindex $driver 0] ne "pin" || ![is_tie [[lindex $driver 1] getInst]]} {
      return 1
    }
  }
  return 0
}

# Trace a pin back through buffers, inverters and clock gates to its source
proc source_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    lassign $driver kind item
    if {$kind eq "port"} {
      return $driver
    }
    set inst [$item getInst]
    if {[is_repeater $inst]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $driver
    }
  }
  return ""
}

# Find the scan inputs and scan_out ports that a net reaches through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $inst]} {
        lappend sinks [$inst getName]
      } elseif {[is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# Sort the instances. Fill, decap and tap cells are left out of every count,
# while macros and tie cells count as instances of the block.
set counted 0
set logic_cells {}
set clusters [dict create]
set spare_ties {}
set spare_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}
      || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
    continue
  }
  incr counted
  set name [$inst getName]
  if {[regexp {^spare_([0-9]+)_tie} $name]} {
    lappend spare_ties $inst
  } elseif {[regexp {^spare_([0-9]+)_} $name -> cluster]} {
    dict lappend clusters $cluster $inst
    incr spare_count
  } elseif {$type eq "CORE"} {
    lappend logic_cells $inst
  }
}
puts [format "%d instances counted, %d logic cells, %d spare cells in %d clusters, %d spare ties" \
  $counted [llength $logic_cells] $spare_count [dict size $clusters] [llength $spare_ties]]

# A metal change (SPARE_IN_USE = 1) may use spare cells. The share then
# counts only the cells left, and the tie rule holds for them alone.
set allow_used [expr {[info exists ::env(SPARE_IN_USE)] && $::env(SPARE_IN_USE)}]
set used [dict create]
dict for {cluster insts} $clusters {
  foreach inst $insts {
    if {[in_use $inst]} {
      dict set used [$inst getName] $cluster
    }
  }
}
set free_count [expr {$spare_count - [dict size $used]}]
if {$allow_used} {
  result in-use 1 [format "%d spare cells in use, %d left" [dict size $used] $free_count]
}

# Find each cluster's centre, clock and mix
set kinds {}
set centres {}
set rows {}
dict for {cluster insts} $clusters {
  set sum_x 0
  set sum_y 0
  set mix [dict create]
  set clocks {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    regsub {_ASAP7_75t_.*$} [[$inst getMaster] getName] {} kind
    dict incr mix $kind
    if {$kind ni $kinds} {
      lappend kinds $kind
    }
    if {[is_flop $inst]} {
      set source [source_of [$inst findITerm CLK]]
      if {[lindex $source 0] eq "port"} {
        lappend clocks [[lindex $source 1] getName]
      } else {
        lappend clocks none
      }
    }
  }
  set x [expr {$sum_x / double([llength $insts])}]
  set y [expr {$sum_y / double([llength $insts])}]
  set left 0
  foreach inst $insts {
    if {![dict exists $used [$inst getName]]} {
      incr left
    }
  }
  if {!$allow_used || $left > 0} {
    lappend centres [list $x $y]
  }
  set clocks [lsort -unique $clocks]
  lappend rows [list $cluster [um $x] [um $y] [expr {[llength $clocks] ? [join $clocks /] : "-"}] [llength $insts] $mix]
}
set kinds [lsort $kinds]

# Check the share of spare cells
set share_count [expr {$allow_used ? $free_count : $spare_count}]
set share [expr {$counted > 0 ? 100.0 * $share_count / $counted : 0.0}]
result share [expr {$share_count > 0 && $share >= $::env(SPARE_SHARE_MIN_PCT)}] \
  [format "%d %s of %d instances (fill, decap and tap cells left out), %.2f %% (at least %s %%)" \
    $share_count [expr {$allow_used ? "spare cells left" : "spare cells"}] $counted $share $::env(SPARE_SHARE_MIN_PCT)]

# Check the reach of the clusters over the logic cells
set limit [expr {$reach * $dbu}]
set far {}
set worst 0.0
set worst_cell ""
foreach inst $logic_cells {
  lassign [centre $inst] cx cy
  set best -1
  foreach centre $centres {
    lassign $centre x y
    set distance [expr {hypot($x - $cx, $y - $cy)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  if {$best < 0 || $best > $limit} {
    lappend far [format "%s (%.1f um)" [$inst getName] [expr {$best < 0 ? -1 : [um $best]}]]
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell [$inst getName]
  }
}
result reach [expr {[llength $centres] > 0 && [llength $far] == 0}] \
  [format "%d logic cells, farthest %.2f um from a cluster centre (%s), %d beyond %s um%s" \
    [llength $logic_cells] [um $worst] $worst_cell [llength $far] $reach \
    [expr {[llength $far] ? ": [examples $far]" : ""}]]

# Check that each spare flip-flop is in a chain, shifts with scan_en and
# sits on a clock leaf, and count those on each clock
set flops 0
set unchained {}
set unenabled {}
set unclocked {}
set clock_flops [dict create clk 0 pclk 0]
set clock_free [dict create clk 0 pclk 0]
dict for {cluster insts} $clusters {
  foreach inst $insts {
    if {![is_flop $inst]} {
      continue
    }
    incr flops
    set name [$inst getName]
    set feed [source_of [$inst findITerm SI]]
    lassign $feed kind item
    set fed 0
    if {$kind eq "port" && [string match scan_in* [$item getName]]} {
      set fed 1
    } elseif {$kind eq "pin" && [is_flop [$item getInst]] && [[$item getMTerm] getName] eq "QN"} {
      set fed 1
    }
    set sinks [scan_sinks [[$inst findITerm QN] getNet]]
    if {!$fed || [llength $sinks] != 1} {
      lappend unchained "$name (SI [expr {$fed ? "fed" : "open"}], [llength $sinks] scan loads)"
    }
    set enable [source_of [$inst findITerm SE]]
    if {[lindex $enable 0] ne "port" || [[lindex $enable 1] getName] ne "scan_en"} {
      lappend unenabled $name
    }
    set clock [source_of [$inst findITerm CLK]]
    if {[lindex $clock 0] ne "port" || [[lindex $clock 1] getName] ni {clk pclk}} {
      lappend unclocked $name
    } else {
      set clock_name [[lindex $clock 1] getName]
      dict incr clock_flops $clock_name
      if {![dict exists $used $name]} {
        dict incr clock_free $clock_name
      }
    }
  }
}
result chains [expr {$flops > 0 && [llength $unchained] == 0}] \
  [format "%d spare flip-flops, %d outside a scan chain%s" $flops [llength $unchained] \
    [expr {[llength $unchained] ? ": [examples $unchained]" : ""}]]
result scan-enable [expr {$flops > 0 && [llength $unenabled] == 0}] \
  [format "%d spare flip-flops, %d with SE not on scan_en%s" $flops [llength $unenabled] \
    [expr {[llength $unenabled] ? ": [examples $unenabled]" : ""}]]
result clocks [expr {$flops > 0 && [llength $unclocked] == 0}] \
  [format "%d spare flip-flops, %d not on a clk or pclk leaf%s" $flops [llength $unclocked] \
    [expr {[llength $unclocked] ? ": [examples $unclocked]" : ""}]]

# Check the spare flip-flops left on each clock. With spares in use, only
# the unused ones count.
set minimum_counts [expr {$allow_used ? $clock_free : $clock_flops}]
set short {}
dict for {clock count} $minimum_counts {
  if {$count < $flop_minimum} {
    lappend short $clock
  }
}
result clock-minimum [expr {[llength $short] == 0}] \
  [format "%s spare flip-flops on clk %d, on pclk %d (at least %d on each%s)%s" \
    [expr {$allow_used ? "unused" : "all"}] [dict get $minimum_counts clk] [dict get $minimum_counts pclk] \
    $flop_minimum [expr {$allow_used ? ", spares in use not counted" : ""}] \
    [expr {[llength $short] ? ", too few on [join $short { and }]" : ""}]]

# Check that every spare input but the scan and clock pins is tied
set inputs 0
set loose {}
dict for {cluster insts} $clusters {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[is_flop $inst] && $pin in {CLK SI SE}} {
        continue
      }
      if {$allow_used && [dict exists $used [$inst getName]]} {
        continue
      }
      incr inputs
      set driver [net_driver [$iterm getNet]]
      if {[lindex $driver 0] ne "pin" || ![is_tie [[lindex $driver 1] getInst]]} {
        lappend loose "[$inst getName]/$pin"
      }
    }
  }
}
result ties [expr {$inputs > 0 && [llength $loose] == 0}] \
  [format "%d spare inputs, %d not on a tie cell%s" $inputs [llength $loose] \
    [expr {[llength $loose] ? ": [examples $loose]" : ""}]]

# Write the map
file mkdir [file dirname $::env(SPARE_MAP_REPORT)]
set out [open $::env(SPARE_MAP_REPORT) w]
puts $out "Spare map of [$block getName], generated by scripts/spare_map.tcl from $::env(SPARE_DEF)"
puts $out ""
set header [format "%-8s %8s %8s %-5s %5s" cluster x_um y_um clock cells]
foreach kind $kinds {
  append header [format " %8s" $kind]
}
puts $out $header
set totals [dict create]
foreach row [lsort -index 0 $rows] {
  lassign $row cluster x y clock count mix
  set line [format "%-8s %8.2f %8.2f %-5s %5d" $cluster $x $y $clock $count]
  foreach kind $kinds {
    set number [expr {[dict exists $mix $kind] ? [dict get $mix $kind] : 0}]
    dict incr totals $kind $number
    append line [format " %8d" $number]
  }
  puts $out $line
}
set line [format "%-8s %8s %8s %-5s %5d" total "" "" "" $spare_count]
foreach kind $kinds {
  append line [format " %8d" [dict get $totals $kind]]
}
puts $out $line
puts $out ""
puts $out [format "spare share %.2f %% of %d instances (fill, decap and tap cells left out), %d spare ties" \
  $share $counted [llength $spare_ties]]
if {$allow_used} {
  puts $out [format "%d spare cells in use, %d left" [dict size $used] $free_count]
  foreach name [lsort [dict keys $used]] {
    puts $out "in use: $name"
  }
}
puts $out [format "farthest logic cell %.2f um from a cluster centre (%s)" [um $worst] $worst_cell]
puts $out ""
puts $out [format "%-6s %11s %7s %8s" clock spare_flops unused minimum]
foreach clock {clk pclk} {
  puts $out [format "%-6s %11d %7d %8d" $clock [dict get $clock_flops $clock] [dict get $clock_free $clock] $flop_minimum]
}
puts $out [format "the minimum counts %s spare flip-flops" [expr {$allow_used ? "unused" : "all"}]]
close $out
puts "Spare map written to $::env(SPARE_MAP_REPORT)"

if {$failures > 0} {
  puts "spare_map: $failures rules failed"
  exit 1
}
puts "spare_map: all rules passed"
