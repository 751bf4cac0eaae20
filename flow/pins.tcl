# Pin placement

# Find the edges of the macro rows
set south_top [$core yMin]
set north_bottom [$core yMax]
set north_east [$core xMin]
set map_top [$core yMin]
set north_pair_west [$block getDieArea]
set north_pair_west [$north_pair_west xMax]
set north_west $north_pair_west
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
  } elseif {[regexp {^u_heap\W} [$inst getName]]} {
    # Heap level 6's pair, east of the north row, ends the north pins' stretch
    set north_pair_west [expr {min($north_pair_west, [$box xMin])}]
  } else {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
    set north_east [expr {max($north_east, [$box xMax])}]
    set north_west [expr {min($north_west, [$box xMin])}]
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

# Place every signal pin on the edge and in the order along it that
# PIN_ORDER gives, if it names a list of place_pin commands of another
# floorplan: each edge's pins keep their relative positions, scaled into
# this floorplan's stretch of the edge, at least PIN_MIN_PITCH apart and on
# the edge layer's tracks
if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
  set pin_list [open $::env(PIN_ORDER) r]
  set pin_text [read $pin_list]
  close $pin_list
  if {![regexp -line {^# die ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9.]+)$} $pin_text -> ox1 oy1 ox2 oy2]} {
    error "$::env(PIN_ORDER) gives no die area"
  }
  set die [$block getDieArea]
  set die_x2 [um [$die xMax]]
  set die_y2 [um [$die yMax]]
  set margin_um [um $pin_margin]
  # With PIN_WEST_POCKET = 1 and the north row moved off the west edge, the
  # west pins also use the pocket's stretch of the edge, up to the core's top
  set west_top $north_bottom
  if {[info exists ::env(PIN_WEST_POCKET)] && $::env(PIN_WEST_POCKET) == 1} {
    if {$north_west <= [$core xMin] + $pin_margin} {
      error "PIN_WEST_POCKET: no north macro stands off the west edge"
    }
    set west_top [$core yMax]
  }
  # Free stretches of each edge, in microns along it
  set free [dict create \
    W [list [list [expr {[um $south_top] + $margin_um}] [expr {[um $west_top] - $margin_um}]]] \
    E [list [list [expr {[um $map_top] + $margin_um}] [expr {[um $keepout_y1] - $margin_um}]]] \
    N [list [list [expr {[um $north_east] + $margin_um}] [expr {[um [expr {min($keepout_x1, $north_pair_west)}]] - $margin_um}]]]]
  set spans {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] < [$core yCenter]} {
      lappend spans [list [expr {[um [$box xMin]] - $margin_um}] [expr {[um [$box xMax]] + $margin_um}]]
    }
  }
  set south {}
  set low [um [$core xMin]]
  foreach span [lsort -real -index 0 $spans] {
    lassign $span x1 x2
    if {$x1 > $low} {
      lappend south [list $low $x1]
    }
    set low [expr {max($low, $x2)}]
  }
  if {[um [$core xMax]] > $low} {
    lappend south [list $low [um [$core xMax]]]
  }
  dict set free S $south

  # Read the pins: edge, place along the edge, depth from it, layer and size
  set edge_pins [dict create W {} E {} N {} S {}]
  foreach {-> name layer x y w h} [regexp -all -inline -line \
      {^place_pin -pin_name \{(\S+)\} -layer (\S+) -location \{(\S+) (\S+)\} -pin_size \{(\S+) (\S+)\}$} $pin_text] {
    if {$y >= $oy2 - 0.5} {
      dict lappend edge_pins N [list $x [expr {$oy2 - $y}] $name $layer $w $h]
    } elseif {$y <= $oy1 + 0.5} {
      dict lappend edge_pins S [list $x [expr {$y - $oy1}] $name $layer $w $h]
    } elseif {$x <= $ox1 + 0.5} {
      dict lappend edge_pins W [list $y [expr {$x - $ox1}] $name $layer $w $h]
    } elseif {$x >= $ox2 - 0.5} {
      dict lappend edge_pins E [list $y [expr {$ox2 - $x}] $name $layer $w $h]
    } else {
      error "$::env(PIN_ORDER): pin $name at ($x $y) lies on no edge"
    }
  }
  set track 0.048
  set track_offset 0.012
  set pitch $::env(PIN_MIN_PITCH)
  set placed_count 0
  foreach edge {W E N S} {
    set pins [lsort -real -index 0 [dict get $edge_pins $edge]]
    if {[llength $pins] == 0} {
      continue
    }
    set stretches [dict get $free $edge]
    puts "Pins: [llength $pins] on the $edge edge, free stretches $stretches"
    set length 0.0
    foreach stretch $stretches {
      lassign $stretch a b
      if {$b <= $a} {
        error "pins: no free stretch on the $edge edge ($a to $b um)"
      }
      set length [expr {$length + $b - $a}]
    }
    set first [lindex $pins 0 0]
    set span [expr {[lindex $pins end 0] - $first}]
    # Scale each pin's place into the free length, then walk the stretches
    # in order, keeping the pitch and the tracks
    set previous -1e9
    set index 0
    foreach pin $pins {
      lassign $pin place depth name layer w h
      set u [expr {$span > 0 ? ($place - $first) / $span * $length : $length / 2}]
      # Leave room for the pins after this one
      set u [expr {min($u, $length - $track - ([llength $pins] - 1 - $index) * ($pitch + $track))}]
      set target ""
      set walked 0.0
      foreach stretch $stretches {
        lassign $stretch a b
        if {$u <= $walked + $b - $a} {
          set target [expr {$a + $u - $walked}]
          break
        }
        set walked [expr {$walked + $b - $a}]
      }
      if {$target eq ""} {
        set target [lindex $stretches end 1]
      }
      set target [expr {max($target, $previous + $pitch)}]
      set position ""
      foreach stretch $stretches {
        lassign $stretch a b
        set on_track [expr {$track_offset + ceil((max($target, $a) - $track_offset) / $track - 1e-6) * $track}]
        if {$on_track <= $b} {
          set position $on_track
          break
        }
      }
      if {$position eq ""} {
        error "pins: the $edge edge has no room for $name and the [expr {[llength $pins] - $index - 1}] pins after it"
      }
      set previous $position
      switch $edge {
        W { set location [list $depth $position] }
        E { set location [list [expr {$die_x2 - $depth}] $position] }
        N { set location [list $position [expr {$die_y2 - $depth}]] }
        S { set location [list $position $depth] }
      }
      place_pin -pin_name $name -layer $layer -location $location -pin_size [list $w $h]
      incr index
      incr placed_count
    }
  }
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
    error "$::env(PIN_ORDER) leaves [llength $unplaced] pins unplaced: [lrange $unplaced 0 9]"
  }
  puts "Pins: $placed_count placed in the order of $::env(PIN_ORDER)"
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
