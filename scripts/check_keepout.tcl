# Keep-out of the routed layout

# Read the settings and the layout
foreach name {CHECK_DEF TECH_LEF SC_LEF ADDITIONAL_LEFS KEEPOUT_SIZE} {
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
puts "Checking the keep-out of $::env(CHECK_DEF)"

# Find the keep-out, the north-east corner of the die
set die [$block getDieArea]
set size [expr {round($::env(KEEPOUT_SIZE) * $dbu)}]
set keepout [list [expr {[$die xMax] - $size}] [expr {[$die yMax] - $size}] [$die xMax] [$die yMax]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2

# Test a box for overlap with the keep-out
proc inside {x1 y1 x2 y2} {
  return [expr {$x1 < $::keepout_x2 && $x2 > $::keepout_x1 && $y1 < $::keepout_y2 && $y2 > $::keepout_y1}]
}

# Tell the layers that must stay clear: M1 to M5 and the cuts between them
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

# Collect cells, rows and pins in the keep-out
set intruders {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    lappend intruders "row [$row getName]"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] in $low_layers
          && [inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        lappend intruders "pin [$bterm getName]"
      }
    }
  }
}

# Name the layers of a via: bottom, cut and top
proc via_layers {via} {
  set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
  foreach box [$via getBoxes] {
    lappend layers [[$box getTechLayer] getName]
  }
  return [lsort -unique $layers]
}

# Give the via of a signal shape
proc shape_via {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  return $via
}

# Collect supply shapes and signal wires on the low layers
set wired 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        continue
      }
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        foreach layer [via_layers $via] {
          if {$layer in $low_layers} {
            lappend intruders "[$net getName] on $layer"
          }
        }
      } elseif {[[$shape getTechLayer] getName] in $low_layers} {
        lappend intruders "[$net getName] on [[$shape getTechLayer] getName]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {![inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        continue
      }
      if {[$shape isVia]} {
        set layers [via_layers [shape_via $shape]]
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

# Give the verdict
set intruders [lsort -unique $intruders]
set area [format "(%.3f, %.3f) to (%.3f, %.3f)" {*}[lmap value $keepout {expr {$value / double($dbu)}}]]
if {$wired == 0} {
  puts "FAIL keep-out: $area: the layout has no signal wiring to check"
  exit 1
}
if {[llength $intruders] > 0} {
  puts "FAIL keep-out: $area: [llength $intruders] intruders, such as [join [lrange $intruders 0 4] {, }]"
  exit 1
}
puts "PASS keep-out: $area: clear of cells, rows, pins and shapes on [join $low_layers {, }], $wired wired nets read"
