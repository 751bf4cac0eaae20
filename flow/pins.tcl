# Pin placement

# Find the edges of the macro rows
set south_top [$core yMin]
set north_bottom [$core yMax]
set north_east [$core xMin]
set map_top [$core yMin]
set excludes {}
set pin_margin [dbu 2]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set span [format "%.3f-%.3f" [um [expr {[$box xMin] - $pin_margin}]] [um [expr {[$box xMax] + $pin_margin}]]]
  if {[$box yMin] < [$core yCenter]} {
    set south_top [expr {max($south_top, [$box yMax])}]
    if {[regexp {^u_map\W} [$inst getName]]} {
      set map_top [expr {max($map_top, [$box yMax])}]
    }
    lappend excludes -exclude bottom:$span
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_east [expr {max($north_east, [$box xMax])}]
  }
}

# Place every signal pin where IO_CONSTRAINTS puts it, if it names a list of
# place_pin commands, and check that the list covers them all
if {[info exists ::env(IO_CONSTRAINTS)] && $::env(IO_CONSTRAINTS) ne ""} {
  set pin_list [open $::env(IO_CONSTRAINTS) r]
  set pin_text [read $pin_list]
  close $pin_list
  if {![regexp -line {^# die ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $pin_text -> x1 y1 x2 y2]} {
    error "$::env(IO_CONSTRAINTS) gives no die area"
  }
  set die [$block getDieArea]
  if {[dbu $x1] != [$die xMin] || [dbu $y1] != [$die yMin] || [dbu $x2] != [$die xMax] || [dbu $y2] != [$die yMax]} {
    error "$::env(IO_CONSTRAINTS) is for a die of ($x1 $y1) ($x2 $y2), not this one"
  }
  source $::env(IO_CONSTRAINTS)
  set unplaced {}
  foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$bterm getBPins]] == 0 || [[lindex [$bterm getBPins] 0] getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
      lappend unplaced [$bterm getName]
    }
  }
  if {[llength $unplaced] > 0} {
    error "$::env(IO_CONSTRAINTS) leaves [llength $unplaced] pins unplaced: [lrange $unplaced 0 9]"
  }
  puts "Pins: placed from $::env(IO_CONSTRAINTS)"
  return
}

# List the ports that match patterns
proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# Give a stretch of an edge in microns
proc edge_range {low high} {
  return [format "%.3f-%.3f" [um $low] [um $high]]
}

# Put reports, frame sync, clock and reset on the west between the macro rows
set_io_pin_constraint -pin_names [port_names $::env(PINS_WEST)] \
  -region left:[edge_range [expr {$south_top + $pin_margin}] [expr {$north_bottom - $pin_margin}]]

# Put the allocation stream on the east, above the map buffers
set_io_pin_constraint -pin_names [port_names $::env(PINS_EAST)] \
  -region right:[edge_range [expr {$map_top + $pin_margin}] [expr {$keepout_y1 - $pin_margin}]]

# Put APB on the north, between the burst table and the keep-out
set_io_pin_constraint -pin_names [port_names $::env(PINS_NORTH)] \
  -region top:[edge_range [expr {$north_east + $pin_margin}] [expr {$keepout_x1 - $pin_margin}]]

# Put scan on the south, in the channels
set_io_pin_constraint -pin_names [port_names $::env(PINS_SOUTH)] -region bottom:*

# Place the pins
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) {*}$excludes
