# Macro placement

# Sort the macros by master and instance path
set state {}
set config {}
set map_buffers {}
set heap_level9 {}
set heap_level8 {}
set heap_stack {}
set burst {}
set heap_level6 {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set key "[[$inst getMaster] getName] [$inst getName]"
  switch -regexp -matchvar match -- $key {
    {^fakeram_256x64 u_mem\W+u_state([0-3])(\W|$)} { dict set state [lindex $match 1] $inst }
    {^fakeram_256x64 u_mem\W+u_cfg([0-3])(\W|$)} { dict set config [lindex $match 1] $inst }
    {^fakeram7_256x32 u_mem\W} { lappend burst $inst }
    {^fakeram_256x64 u_map\W+u_buf([01])(\W|$)} { dict set map_buffers [lindex $match 1] $inst }
    {^fakeram_256x64 u_heap\W} { lappend heap_level9 $inst }
    {^fakeram7_128x64 u_heap\W} { lappend heap_level8 $inst }
    {^fakeram7_64x28 u_heap\W} { lappend heap_stack $inst }
    {^fakeram_32x46 u_heap\W} { lappend heap_level6 $inst }
    default { error "macro $key has no place in the floorplan" }
  }
}
if {[dict size $state] != 4 || [dict size $config] != 4 || [dict size $map_buffers] != 2
    || [llength $burst] != 1 || [llength $heap_level9] != 1 || [llength $heap_level8] != 1
    || [llength $heap_stack] != 2 || [llength $heap_level6] ni {0 2}} {
  error "unexpected macro set: [dict size $state] state, [dict size $config] configuration,\
    [dict size $map_buffers] map, [llength $burst] burst, [llength $heap_level9]+[llength $heap_level8]+[llength $heap_stack]+[llength $heap_level6] heap"
}
set heap_stack [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $heap_stack]
set heap_level6 [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $heap_level6]

# Fix a macro at a corner and orientation
proc place_block {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

# Lay out the south row from west to east in back-to-back pairs. Pins are on
# the west edge at R0 and on the east edge at MY, so every pin edge faces a
# channel and none faces the core boundary.
# MACRO_SOUTH_ROW may give another order, as words NAME:ORIENT from west to
# east with | for a channel (two in a row make one of twice the width); NAME
# is state0 to state3, level9, level8, stack (the level-7 macros) or map0 and
# map1, each once, and NAME+NAME stacks macros in one column from the south.
set core [$block getCoreArea]
set south_row "state0:MY | state1:R0 state2:MY | state3:R0 level9:MY | level8:R0 stack:MY | map0:R0 | map1:R0"
if {[info exists ::env(MACRO_SOUTH_ROW)] && $::env(MACRO_SOUTH_ROW) ne ""} {
  set south_row $::env(MACRO_SOUTH_ROW)
}
set south_macros [dict create \
  state0 [dict get $state 0] state1 [dict get $state 1] state2 [dict get $state 2] state3 [dict get $state 3] \
  level9 [lindex $heap_level9 0] level8 [lindex $heap_level8 0] stack $heap_stack \
  map0 [dict get $map_buffers 0] map1 [dict get $map_buffers 1]]
set south_columns {}
set south_seen {}
foreach word $south_row {
  if {$word eq "|"} {
    lappend south_columns channel
    continue
  }
  if {![regexp {^([\w+]+):(R0|MY)$} $word -> names orient]} {
    error "MACRO_SOUTH_ROW: bad word $word"
  }
  set insts {}
  foreach name [split $names +] {
    if {![dict exists $south_macros $name] || $name in $south_seen} {
      error "MACRO_SOUTH_ROW: bad or repeated name $name in $word"
    }
    lappend south_seen $name
    lappend insts {*}[dict get $south_macros $name]
  }
  lappend south_columns [list $insts $orient]
}
if {[llength $south_seen] != [dict size $south_macros]} {
  error "MACRO_SOUTH_ROW places [llength $south_seen] of the [dict size $south_macros] south macros"
}

# Share the remaining width among the channels
set used_width 0
set channels 0
foreach column $south_columns {
  if {$column eq "channel"} {
    incr channels
    continue
  }
  set width 0
  foreach inst [lindex $column 0] {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }
  set used_width [expr {$used_width + $width}]
}
set site_step [[find_site $::env(PLACE_SITE)] getWidth]
set channel_width [expr {(([$core dx] - $used_width) / $channels) / $site_step * $site_step}]
if {$channel_width < [dbu 6]} {
  error "south channels of [um $channel_width] um are too narrow for the macro pins"
}

# Place the south row, flush with the core
set x [$core xMin]
set track_step [dbu 0.048]
set stack_gap [dbu [expr {2 * $::env(MACRO_ROWS_HALO_Y)}]]
foreach column $south_columns {
  if {$column eq "channel"} {
    set x [expr {$x + $channel_width}]
    continue
  }
  lassign $column insts orient
  set width 0
  foreach inst $insts {
    set width [expr {max($width, [[$inst getMaster] getWidth])}]
  }
  # Stacked macros share the pin edge of their column. The gap between them
  # lets the router reach the pins next to the joint.
  set y [$core yMin]
  foreach inst $insts {
    set inst_width [[$inst getMaster] getWidth]
    set inst_x [expr {$orient eq "MY" ? $x + $width - $inst_width : $x}]
    place_block $inst $inst_x $y $orient
    set y [expr {$y + [[$inst getMaster] getHeight] + $stack_gap}]
    set y [expr {($y + $track_step - 1) / $track_step * $track_step}]
  }
  set x [expr {$x + $width}]
}
if {$x > [$core xMax]} {
  error "south row overruns the core by [um [expr {$x - [$core xMax]}]] um"
}

# Place the north row over the state banks, burst table back to back with
# the last bank. MACRO_NORTH_OFFSET moves the whole row east by that many um
# (rounded down to the 2.16 um edge step), which opens a pocket at the west
# edge; its channels stay over those of the south row.
set north_offset 0
if {[info exists ::env(MACRO_NORTH_OFFSET)] && $::env(MACRO_NORTH_OFFSET) ne ""} {
  set edge_dbu [dbu 2.16]
  set north_offset [expr {[dbu $::env(MACRO_NORTH_OFFSET)] / $edge_dbu * $edge_dbu}]
}
foreach bank {0 1 2 3} {
  set below [dict get $state $bank]
  set inst [dict get $config $bank]
  place_block $inst [expr {[[$below getBBox] xMin] + $north_offset}] [expr {[$core yMax] - [[$inst getMaster] getHeight]}] [$below getOrient]
}
set inst [lindex $burst 0]
place_block $inst [[[dict get $config 3] getBBox] xMax] [expr {[$core yMax] - [[$inst getMaster] getHeight]}] MY
if {[[$inst getBBox] xMax] > [$core xMax]} {
  error "north row overruns the core by [um [expr {[[$inst getBBox] xMax] - [$core xMax]}]] um"
}

# Heap level 6 in macros (FLOP_LEVELS 6): the pair stands against the north
# edge between the burst table and the keep-out, the first in MY and the
# second in R0 on the two sides of one channel of the south row's width, so
# that both pin edges face it and it opens south to the flop levels.
# MACRO_LEVEL6_GAP gives the room in um between the pair's east edge and the
# keep-out (rounded up to the site); the north pins use the edge between the
# burst table and the pair.
if {[llength $heap_level6] == 2} {
  if {![info exists ::env(MACRO_LEVEL6_GAP)] || $::env(MACRO_LEVEL6_GAP) eq ""} {
    error "heap level 6 is in macros, but MACRO_LEVEL6_GAP does not place them"
  }
  lassign $heap_level6 left right
  set keepout_west [expr {[[$block getDieArea] xMax] - [dbu $::env(KEEPOUT_SIZE)]}]
  set gap [expr {([dbu $::env(MACRO_LEVEL6_GAP)] + $site_step - 1) / $site_step * $site_step}]
  set pair_width [expr {[[$left getMaster] getWidth] + $channel_width + [[$right getMaster] getWidth]}]
  set x [expr {($keepout_west - $gap - $pair_width - [$core xMin]) / $site_step * $site_step + [$core xMin]}]
  if {$x < [[$inst getBBox] xMax] + $channel_width} {
    error "heap level 6 leaves less than a channel beside the burst table"
  }
  # The macro's height is no multiple of the M4 track, so its south edge
  # is put on a track below the core's edge to keep its pins on track
  set y [expr {([$core yMax] - [[$left getMaster] getHeight]) / $track_step * $track_step}]
  place_block $left $x $y MY
  set x [expr {$x + [[$left getMaster] getWidth] + $channel_width}]
  place_block $right $x $y R0
}

puts [format "Macros placed, channels %.3f um" [um $channel_width]]
