# Spare cells of a metal change

# Read the settings
set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]
foreach name {SPARES_DEF SPARES_LIST} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set"
    exit 1
  }
}
set def_file $::env(SPARES_DEF)
set request_file $::env(SPARES_LIST)
set reach [expr {[info exists ::env(SPARES_REACH)] ? $::env(SPARES_REACH) : 30.0}]
set gates_max [expr {[info exists ::env(SPARES_GATES_MAX)] ? $::env(SPARES_GATES_MAX) : 30}]
foreach file [list $def_file $request_file] {
  if {![file exists $file]} {
    puts "FAIL setup: $file not found"
    exit 1
  }
}

# Read the layout, with the libraries that flow/config.mk names when make
# has not exported them
if {[info exists ::env(TECH_LEF)]} {
  set lefs [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
} else {
  set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {L SL R} {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x64 fakeram7_128x64 fakeram7_64x28 fakeram7_256x32 fakeram_32x46} {
    lappend lefs $platform/lef/$macro.lef
  }
}
foreach lef $lefs {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "Checking $request_file against $def_file, reach $reach um"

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

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

# Measure from a point to the nearest pin of a net
proc net_distance {net point} {
  set best -1
  foreach iterm [$net getITerms] {
    set d [distance $point [centre [$iterm getInst]]]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set d [distance $point [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
    if {$best < 0 || $d < $best} {
      set best $d
    }
  }
  return $best
}

# A spare is free while its inputs sit on its cluster's tie nets
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ni {SE SI}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![regexp {^spare_\d+_low\d+$} [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

# List the spare cells by cluster and kind, in index order
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> cluster index]} {
    set kind [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] ""]
    dict lappend spares "$cluster $kind" [list $index $inst]
  }
}
foreach key [dict keys $spares] {
  dict set spares $key [lsort -index 0 [dict get $spares $key]]
}

# Read the request: gate, reconnect and free lines
set gates {}
set reconnects {}
set frees {}
set handle [open $request_file]
set number 0
while {[gets $handle line] >= 0} {
  incr number
  set line [string trim [regsub {#.*$} $line ""]]
  if {$line eq ""} {
    continue
  }
  set words [regexp -all -inline {\S+} $line]
  switch -- [lindex $words 0] {
    gate {
      if {[llength $words] < 6} {
        result "request line $number" 0 "a gate needs a change, a name, a cluster, a cell and inputs"
        continue
      }
      lappend gates [lrange $words 1 end]
    }
    reconnect {
      if {[llength $words] != 6} {
        result "request line $number" 0 "a reconnection needs a change, an instance, a pin, its net and a gate"
        continue
      }
      lappend reconnects [lrange $words 1 end]
    }
    free {
      if {[llength $words] != 4} {
        result "request line $number" 0 "a freed cell needs a change, a spare cell and its tie net"
        continue
      }
      lappend frees [lrange $words 1 end]
    }
    default {
      result "request line $number" 0 "unknown line '[lindex $words 0]'"
    }
  }
}
close $handle

set freed_count 0

# Take a spare cell for each gate, the named one or the first free one
set taken [dict create]
set chosen [dict create]
foreach gate $gates {
  lassign $gate change name place cell
  if {[dict exists $chosen $name]} {
    result "gate $name" 0 "named twice"
    continue
  }
  lassign [split $place _] cluster wanted
  set inst ""
  if {[dict exists $spares "$cluster $cell"]} {
    foreach item [dict get $spares "$cluster $cell"] {
      lassign $item index candidate
      if {$wanted ne "" && $index ne $wanted} {
        continue
      }
      if {![dict exists $taken [$candidate getName]] && [is_free $candidate]} {
        set inst $candidate
        break
      }
    }
  }
  if {$inst eq ""} {
    result "gate $name" 0 "cluster $cluster holds no free $cell[expr {$wanted ne {} ? " at index $wanted" : ""}]"
    continue
  }
  dict set taken [$inst getName] $name
  dict set chosen $name $inst
}

# Check the reach of every input and the clock of every flip-flop
set counts [dict create]
foreach gate $gates {
  lassign $gate change name place cell
  dict incr counts $change
  if {![dict exists $chosen $name]} {
    continue
  }
  set inst [dict get $chosen $name]
  set here [centre $inst]
  set worst 0.0
  set problems {}
  foreach input [lrange $gate 4 end] {
    if {![regexp {^(\w+)=(@?)(\S+)$} $input -> pin link signal]} {
      lappend problems "input '$input' is not PIN=NET or PIN=@GATE"
      continue
    }
    if {[$inst findITerm $pin] eq "NULL"} {
      lappend problems "$cell has no pin $pin"
      continue
    }
    if {$link eq "@"} {
      if {![dict exists $chosen $signal]} {
        lappend problems "$pin comes from gate $signal, which has no cell"
        continue
      }
      set d [distance $here [centre [dict get $chosen $signal]]]
    } else {
      set net [$block findNet $signal]
      if {$net eq "NULL"} {
        lappend problems "net $signal not found"
        continue
      }
      set d [net_distance $net $here]
    }
    if {$d > $worst} {
      set worst $d
    }
    if {$d > $reach} {
      lappend problems [format "%s is %.1f um from %s" $pin $d $signal]
    }
  }
  if {[regexp {^SDF} $cell]} {
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL" || ![regexp {^clknet_\w+_clk$} [$clock getName]]} {
      lappend problems "the flip-flop is not on a clk leaf"
    } else {
      append name " on [$clock getName]"
    }
  }
  result "gate $name" [expr {[llength $problems] == 0}] \
    [format "%s, inputs within %.1f um%s" [$inst getName] $worst \
      [expr {[llength $problems] ? "; [join $problems {; }]" : ""}]]
}

# Check that each pin to move is on the net that the change expects
foreach item $reconnects {
  lassign $item change inst_name pin net_name target
  set inst [$block findInst $inst_name]
  set detail "$inst_name/$pin from $net_name to [string trimleft $target @]"
  if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
    result "reconnect $inst_name/$pin" 0 "$detail: pin not found"
    continue
  }
  set net [[$inst findITerm $pin] getNet]
  set ok [expr {$net ne "NULL" && [$net getName] eq $net_name && [dict exists $chosen [string trimleft $target @]]}]
  result "reconnect $inst_name/$pin" $ok $detail
}

# Check that each cell to free is in use, that every load of its output is
# moved by this list, and that its tie net is its cluster's
foreach item $frees {
  lassign $item change inst_name tie_name
  set inst [$block findInst $inst_name]
  set problems {}
  if {$inst eq "NULL" || ![regexp {^spare_(\d+)_\d+_} $inst_name -> cluster]} {
    result "free $inst_name" 0 "spare cell not found"
    continue
  }
  if {[is_free $inst]} {
    lappend problems "it is not in use"
  }
  if {[dict exists $taken $inst_name]} {
    lappend problems "a gate of this list takes it"
  }
  if {![regexp "^spare_${cluster}_low\\d+\$" $tie_name] || [$block findNet $tie_name] eq "NULL"} {
    lappend problems "$tie_name is not a tie net of cluster $cluster"
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [$iterm getNet]
    }
  }
  set moved 0
  if {$output ne "" && $output ne "NULL"} {
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      set load "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
      set found 0
      foreach item2 $reconnects {
        lassign $item2 change2 load_inst load_pin load_net
        if {"$load_inst $load_pin" eq $load && $load_net eq [$output getName]} {
          set found 1
        }
      }
      if {$found} {
        incr moved
      } else {
        lappend problems "[string map {{ } /} $load] stays on [$output getName]"
      }
    }
  }
  incr freed_count
  result "free $inst_name" [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "back to $tie_name, $moved loads moved off its output"}]
}

# Hold each change to the respin's gate budget
foreach change [lsort [dict keys $counts]] {
  set count [dict get $counts $change]
  result "change $change" [expr {$count <= $gates_max}] "$count gates, at most $gates_max"
}

if {$failures > 0} {
  puts "check_spares: $failures failures"
  exit 1
}
puts "check_spares: all gates placed"
