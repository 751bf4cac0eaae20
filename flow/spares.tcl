# Spare cells

set core [$block getCoreArea]
set reach [dbu $::env(SPARE_REACH)]
set halo [dbu $::env(MACRO_ROWS_HALO_X)]

# Keep clusters off the macros, their halo and the keep-out
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Find the blocked box under a point
proc blocked_box {x y} {
  foreach box $::blocked {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return ""
}

# Move a point off a macro to the closest of its edges
proc free_point {x y} {
  set box [blocked_box $x $y]
  if {$box eq ""} {
    return [list $x $y]
  }
  lassign $box x1 y1 x2 y2
  set step [dbu 1]
  set best ""
  set best_distance 0
  foreach candidate [list [list [expr {$x1 - $step}] $y] [list [expr {$x2 + $step}] $y] \
      [list $x [expr {$y1 - $step}]] [list $x [expr {$y2 + $step}]]] {
    lassign $candidate cx cy
    if {$cx <= [$::core xMin] || $cx >= [$::core xMax] || $cy <= [$::core yMin] || $cy >= [$::core yMax]} {
      continue
    }
    if {[blocked_box $cx $cy] ne ""} {
      continue
    }
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

# Measure the distance to the nearest of some points
proc nearest_distance {x y points} {
  set best -1
  foreach point $points {
    lassign $point px py
    set distance [expr {hypot($px - $x, $py - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  return $best
}

# Set cluster centres on a grid no wider than the spare pitch
set columns [expr {int(ceil([$core dx] / double([dbu $::env(SPARE_PITCH)])))}]
set grid_rows [expr {int(ceil([$core dy] / double([dbu $::env(SPARE_PITCH)])))}]
set step_x [expr {[$core dx] / double($columns)}]
set step_y [expr {[$core dy] / double($grid_rows)}]
set centres {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set point [free_point [expr {round([$core xMin] + ($column + 0.5) * $step_x)}] \
      [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]]
    if {$point ne "" && ($centres eq "" || [nearest_distance {*}$point $centres] > $step_x / 2)} {
      lappend centres $point
    }
  }
}
set grid_clusters [llength $centres]

# Add clusters where the grid leaves cells out of reach, each at the middle
# of the cells that it is to serve, with some room for the legalizer
set logic_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  lappend logic_cells $inst
}
set cover [expr {$reach - [dbu 2]}]
set uncovered {}
foreach inst $logic_cells {
  set box [$inst getBBox]
  if {[nearest_distance [$box xCenter] [$box yCenter] $centres] > $cover} {
    lappend uncovered [list [$box xCenter] [$box yCenter]]
  }
}
while {[llength $uncovered] > 0} {
  lassign [lindex $uncovered 0] x y
  set sum_x 0
  set sum_y 0
  set near 0
  foreach point $uncovered {
    lassign $point px py
    if {hypot($px - $x, $py - $y) <= $cover} {
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
      incr near
    }
  }
  set point [free_point [expr {round($sum_x / double($near))}] [expr {round($sum_y / double($near))}]]
  if {$point eq "" || [nearest_distance $x $y [list $point]] > $cover} {
    set point [list $x $y]
  }
  lappend centres $point
  set left {}
  foreach item $uncovered {
    if {[nearest_distance {*}$item [list $point]] > $cover} {
      lappend left $item
    }
  }
  set uncovered $left
}
puts "Spare clusters: $grid_clusters on the grid, [expr {[llength $centres] - $grid_clusters}] added for reach"

# Find the clock of each flip-flop, to give clusters near the APB registers pclk
set flops {}
foreach inst $logic_cells {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL" && [is_flop [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list [$box xCenter] [$box yCenter] [clock_source $clock_pin]]
  }
}

# Take the clock of the nearest flip-flop
proc nearest_clock {x y} {
  set best -1
  set clock ""
  foreach flop $::flops {
    lassign $flop fx fy flop_clock
    set distance [expr {hypot($fx - $x, $fy - $y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set clock $flop_clock
    }
  }
  return $clock
}

# Fill each cluster with the whole mix, then with extra cells in turn up to the total
set mix $::env(SPARE_MIX)
set extra $::env(SPARE_MIX_EXTRA)
set clusters [llength $centres]
set per_cluster [expr {max([llength $mix], $::env(SPARE_CELL_COUNT) / $clusters)}]
set remainder [expr {max(0, $::env(SPARE_CELL_COUNT) - $per_cluster * $clusters)}]
set tie_master [[ord::get_db] findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set scan_enable [[$block findBTerm scan_en] getNet]

# Name the cell kind at a place in a cluster
proc spare_kind {index} {
  if {$index < [llength $::mix]} {
    return [lindex $::mix $index]
  }
  return [lindex $::extra [expr {($index - [llength $::mix]) % [llength $::extra]}]]
}

# Give each cluster the clock of its nearest flip-flop, and count its flip-flops
set cluster_clocks {}
set cluster_flops {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  set clock [nearest_clock {*}[lindex $centres $cluster]]
  if {$clock eq ""} {
    set clock clk
  }
  lappend cluster_clocks $clock
  set flop_count 0
  for {set index 0} {$index < $per_cluster + ($cluster < $remainder ? 1 : 0)} {incr index} {
    if {[is_flop [spare_kind $index]]} {
      incr flop_count
    }
  }
  lappend cluster_flops $flop_count
}
set spare_clocks [lsort -unique [concat clk [lmap flop $flops {lindex $flop 2}]]]
set spare_clocks [lsearch -all -inline -not -exact $spare_clocks ""]

# Count the spare flip-flops on each clock
proc clock_flop_counts {} {
  set counts [dict create]
  foreach clock $::spare_clocks {
    dict set counts $clock 0
  }
  foreach clock $::cluster_clocks flop_count $::cluster_flops {
    dict incr counts $clock $flop_count
  }
  return $counts
}

# Move clusters to a clock that has too few spare flip-flops, those nearest
# its own flip-flops first. A cluster leaves a clock only while that clock
# keeps its own minimum.
set flop_minimum ""
if {[info exists ::env(SPARE_FLOPS_PER_CLOCK)] && $::env(SPARE_FLOPS_PER_CLOCK) ne ""} {
  set flop_minimum $::env(SPARE_FLOPS_PER_CLOCK)
  if {![string is integer -strict $flop_minimum] || $flop_minimum < 0} {
    error "SPARE_FLOPS_PER_CLOCK is $flop_minimum, not a count"
  }
  foreach clock $spare_clocks {
    set counts [clock_flop_counts]
    if {[dict get $counts $clock] >= $flop_minimum} {
      continue
    }
    set own {}
    foreach flop $flops {
      if {[lindex $flop 2] eq $clock} {
        lappend own [lrange $flop 0 1]
      }
    }
    set candidates {}
    for {set cluster 0} {$cluster < $clusters} {incr cluster} {
      if {[lindex $cluster_clocks $cluster] ne $clock && [lindex $cluster_flops $cluster] > 0} {
        lappend candidates [list $cluster [nearest_distance {*}[lindex $centres $cluster] $own]]
      }
    }
    foreach candidate [lsort -real -index 1 $candidates] {
      if {[dict get $counts $clock] >= $flop_minimum} {
        break
      }
      lassign $candidate cluster distance
      set donor [lindex $cluster_clocks $cluster]
      set flop_count [lindex $cluster_flops $cluster]
      if {[dict get $counts $donor] - $flop_count < $flop_minimum} {
        continue
      }
      lset cluster_clocks $cluster $clock
      dict incr counts $donor -$flop_count
      dict incr counts $clock $flop_count
      puts [format "Spare cluster %03d moved from %s to %s, %.2f um from its nearest %s flip-flop" \
        $cluster $donor $clock [um $distance] $clock]
    }
    if {[dict get $counts $clock] < $flop_minimum} {
      error "only [dict get $counts $clock] spare flip-flops can go on $clock, under the minimum of $flop_minimum"
    }
  }
}
set counts [clock_flop_counts]
set summary {}
dict for {clock count} $counts {
  lappend summary "$clock $count"
}
puts "Spare flip-flops by clock: [join $summary {, }][expr {$flop_minimum ne "" ? " (at least $flop_minimum on each)" : ""}]"

# Make the clusters at their centres
set spare_cells {}
set spare_gates {}
set spare_ties {}
set spare_flops {}
for {set cluster 0} {$cluster < $clusters} {incr cluster} {
  lassign [lindex $centres $cluster] x y
  set clock_net [[$block findBTerm [lindex $cluster_clocks $cluster]] getNet]
  set prefix [format "spare_%03d" $cluster]

  set count [expr {$per_cluster + ($cluster < $remainder ? 1 : 0)}]
  for {set index 0} {$index < $count} {incr index} {
    set kind [spare_kind $index]
    set master [[ord::get_db] findMaster ${kind}_ASAP7_75t_$::env(SPARE_VT)]
    if {$master eq "NULL"} {
      error "spare cell ${kind}_ASAP7_75t_$::env(SPARE_VT) not found"
    }
    # One tie cell for every four spares keeps its load small
    if {$index % 4 == 0} {
      set tie [odb::dbInst_create $block $tie_master [format "%s_tie%d" $prefix [expr {$index / 4}]]]
      set low [odb::dbNet_create $block [format "%s_low%d" $prefix [expr {$index / 4}]]]
      [$tie findITerm $tie_port] connect $low
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
      lappend spare_ties $tie
    }
    set inst [odb::dbInst_create $block $master [format "%s_%02d_%s" $prefix $index [string tolower $kind]]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getSigType] ne "CLOCK"} {
        $iterm connect $low
      }
    }
    if {[is_flop [$master getName]]} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm SE] disconnect
      [$inst findITerm SE] connect $scan_enable
      [$inst findITerm SI] disconnect
      lappend spare_flops $inst
    } else {
      lappend spare_gates $inst
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spare_cells $inst
  }
}

# Legalize, then hold the spares where they stand
detailed_placement
foreach inst [concat $spare_cells $spare_ties] {
  $inst setPlacementStatus FIRM
}

# Keep the gates and ties untouched. Spare flip-flops stay free, since the
# tree builder stops at a flip-flop under dont_touch.
foreach inst [concat $spare_gates $spare_ties] {
  set_dont_touch [get_cells [$inst getName]]
}
foreach tie $spare_ties {
  set_dont_touch [get_nets [[[$tie findITerm $tie_port] getNet] getName]]
}
puts "Spare cells: [llength $spare_cells] in $clusters clusters ([llength $spare_flops] flip-flops), [llength $spare_ties] ties"
