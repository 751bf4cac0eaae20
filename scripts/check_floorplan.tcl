# Floorplan rules on a placed DEF

# Read the settings and the layout
foreach name {CHECK_DEF TECH_LEF SC_LEF ADDITIONAL_LEFS CORE_UTILIZATION CORE_ASPECT_RATIO PLACE_UTIL_MAX
              KEEPOUT_SIZE PINS_WEST PINS_EAST PINS_NORTH PINS_SOUTH MIN_ROUTING_LAYER MAX_ROUTING_LAYER
              SUPPLY_LAYERS SCAN_CHAINS SCAN_PCLK_CHAINS SCAN_EXCLUDE SCAN_EXCLUDE_LEAF} {
  if {![info exists ::env($name)]} {
    puts "FAIL setup: $name is not set; run the check through make"
    exit 1
  }
}
if {![file exists $::env(CHECK_DEF)]} {
  puts "FAIL setup: $::env(CHECK_DEF) not found"
  exit 1
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
puts "Checking $::env(CHECK_DEF)"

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

# Convert database units to microns
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

# Test two boxes for overlap
proc overlaps {box x1 y1 x2 y2} {
  return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

# Give a routing layer's level
proc layer_number {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

# Check utilization and outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / $core_area}]
set ratio [expr {double([$core dy]) / [$core dx]}]
result utilization [expr {$utilization >= $::env(CORE_UTILIZATION) && $utilization <= $::env(PLACE_UTIL_MAX)}] \
  [format "%.2f %% of a %.1f um2 core (from %s %% up to %s %%)" $utilization $core_area \
    $::env(CORE_UTILIZATION) $::env(PLACE_UTIL_MAX)]
result outline [expr {abs($ratio / $::env(CORE_ASPECT_RATIO) - 1.0) <= 0.02}] \
  [format "core %.3f x %.3f um, height over width %.3f (%s)" [um [$core dx]] [um [$core dy]] $ratio $::env(CORE_ASPECT_RATIO)]

# Check that the keep-out holds no cell, row, pin or shape on M1 to M5
set size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keepout [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
set low_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 5} {
    lappend low_layers [$layer getName]
  }
  if {[$layer getType] eq "CUT"} {
    set below [$layer getLowerLayer]
    if {$below ne "NULL" && [$below getRoutingLevel] < 5} {
      lappend low_layers [$layer getName]
    }
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] {*}$keepout]} {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $low_layers && [overlaps $box {*}$keepout]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![overlaps $shape {*}$keepout]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer in $low_layers} {
          lappend intruders "[$net getName] on $layer"
        }
      }
    }
  }
}
set intruders [lsort -unique $intruders]
result keep-out [expr {[llength $intruders] == 0}] \
  [format "(%.3f, %.3f) to (%.3f, %.3f): %s" {*}[lmap value $keepout {um $value}] \
    [expr {[llength $intruders] == 0 ? "clear" : "[llength $intruders] intruders, such as [join [lrange $intruders 0 4] {, }]"}]]

# Check pin sides
set misplaced {}
set unassigned {}
set sides 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set expected ""
  foreach {side variable} {west PINS_WEST east PINS_EAST north PINS_NORTH south PINS_SOUTH} {
    foreach pattern $::env($variable) {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {$expected eq ""} {
    lappend unassigned $name
    continue
  }
  set box [$bterm getBBox]
  set found unplaced
  if {[$box xMin] <= [$die xMin]} {
    set found west
  } elseif {[$box xMax] >= [$die xMax]} {
    set found east
  } elseif {[$box yMax] >= [$die yMax]} {
    set found north
  } elseif {[$box yMin] <= [$die yMin]} {
    set found south
  }
  if {$found ne $expected} {
    lappend misplaced "$name on $found, not $expected"
  }
  incr sides
}
result pins [expr {$sides > 0 && [llength $misplaced] == 0 && [llength $unassigned] == 0}] \
  [format "%d pins; %d on a wrong side%s; %d without a side%s" $sides [llength $misplaced] \
    [expr {[llength $misplaced] ? " ([join [lrange $misplaced 0 4] {, }])" : ""}] [llength $unassigned] \
    [expr {[llength $unassigned] ? " ([join [lrange $unassigned 0 4] {, }])" : ""}]]

# Check macro orientation
set macros 0
set turned {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
    if {[$inst getOrient] ni {R0 MY}} {
      lappend turned "[$inst getName] [$inst getOrient]"
    }
  }
}
result orientation [expr {$macros > 0 && [llength $turned] == 0}] \
  [format "%d macros, %d not in R0 or MY%s" $macros [llength $turned] \
    [expr {[llength $turned] ? " ([join [lrange $turned 0 4] {, }])" : ""}]]

# Check the scan chains, telling flip-flops, excluded ones and repeaters apart
proc is_flop {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc excluded {name} {
  foreach path $::env(SCAN_EXCLUDE) {
    if {[string match "$path.*" $name] || [string match "$path/*" $name]} {
      return 1
    }
  }
  foreach leaf $::env(SCAN_EXCLUDE_LEAF) {
    if {[regexp [format {[./]%s(\\?\[[0-9]+\\?\])*(\$|$)} $leaf] $name]} {
      return 1
    }
  }
  return 0
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# Trace a flip-flop's clock to its port, through clock gates, buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[is_repeater $driver]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Find the scan inputs and outputs that a net reaches through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [is_flop $inst]} {
        lappend sinks [list flop $inst]
      } elseif {[is_repeater $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $sinks
}

# Follow each chain from scan_in to scan_out
set chain_flops [dict create]
set chain_faults {}
set lengths {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set expected_clock [expr {$chain in $::env(SCAN_PCLK_CHAINS) ? "pclk" : "clk"}]
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL"} {
    lappend chain_faults "chain $chain has no scan_in port"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set clocks {}
  while {1} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      lappend chain_faults "chain $chain splits or ends after $length flip-flops ([llength $sinks] scan sinks)"
      break
    }
    lassign [lindex $sinks 0] kind item
    if {$kind eq "port"} {
      if {$item ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends on $item"
      }
      break
    }
    if {[dict exists $chain_flops $item]} {
      lappend chain_faults "chain $chain meets [$item getName] again"
      break
    }
    dict set chain_flops $item $chain
    dict set clocks [clock_port $item] 1
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if {[dict keys $clocks] ne [list $expected_clock]} {
    lappend chain_faults "chain $chain on [join [dict keys $clocks] {, }], not $expected_clock alone"
  }
  lappend lengths $length
}
# Find flip-flops outside the chains, and excluded ones inside
set missing {}
set extra {}
set flops 0
foreach inst [$block getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  incr flops
  set name [$inst getName]
  if {[excluded $name]} {
    if {[dict exists $chain_flops $inst]} {
      lappend extra $name
    }
  } elseif {![dict exists $chain_flops $inst]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  lappend chain_faults "[llength $missing] flip-flops in no chain, such as [join [lrange $missing 0 2] {, }]"
}
if {[llength $extra] > 0} {
  lappend chain_faults "[llength $extra] excluded flip-flops in a chain, such as [join [lrange $extra 0 2] {, }]"
}
result scan [expr {[llength $chain_faults] == 0}] \
  [format "%d flip-flops, chain lengths %s%s" $flops [join $lengths " "] \
    [expr {[llength $chain_faults] ? "; [join $chain_faults {; }]" : ""}]]

# Check layers: signals up to the top routing layer, supply on rails, vias and the supply layers
set top_level [layer_number $::env(MAX_ROUTING_LAYER)]
set rail_layers {M1 M2}
set layer_faults {}
if {$::env(MAX_ROUTING_LAYER) ne "M7"} {
  lappend layer_faults "the flow routes signals up to $::env(MAX_ROUTING_LAYER), not M7"
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {$layer ni $::env(SUPPLY_LAYERS)} {
          lappend layer_faults "supply pin [$bterm getName] on $layer"
        }
      } elseif {[layer_number $layer] > $top_level} {
        lappend layer_faults "pin [$bterm getName] on $layer"
      }
    }
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr wired
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {[$net getSigType] in {POWER GROUND}} {
        # Via stacks carry small fill pads for the area rule
        set pad [expr {[$shape getWireShapeType] eq "DRCFILL" && max([$shape getDX], [$shape getDY]) <= $dbu}]
        if {$layer ni [concat $rail_layers $::env(SUPPLY_LAYERS)] && !$pad} {
          lappend layer_faults "[$net getName] wire on $layer"
        } elseif {$layer in $rail_layers && [$shape getWireShapeType] ne "FOLLOWPIN"} {
          lappend layer_faults "[$net getName] wire on $layer that is no rail"
        }
      } elseif {[layer_number $layer] > $top_level} {
        lappend layer_faults "[$net getName] special wire on $layer"
      }
    }
  }
}
if {$wired > 0} {
  lappend layer_faults "$wired nets have signal wiring, which this check of a placed layout does not read"
}
set layer_faults [lsort -unique $layer_faults]
result layers [expr {[llength $layer_faults] == 0}] \
  [format "signals up to %s, supply on %s and rails%s" $::env(MAX_ROUTING_LAYER) [join $::env(SUPPLY_LAYERS) ", "] \
    [expr {[llength $layer_faults] ? "; [llength $layer_faults] faults: [join [lrange $layer_faults 0 4] {; }]" : ""}]]

if {$failures > 0} {
  puts "check_floorplan: $failures rules failed"
  exit 1
}
puts "check_floorplan: all rules passed"
