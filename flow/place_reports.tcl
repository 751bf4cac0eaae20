# Placement reports

# Report the setup paths
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format end > $stage_dir/setup_ends.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 > $stage_dir/setup.rpt
set summary [open $stage_dir/place.rpt w]
puts $summary [format "worst setup slack %.1f ps, total negative slack %.1f ps (slow corner, placement parasitics, ideal clocks)" \
  [worst_slack -corner slow -max] [total_negative_slack -corner slow -max]]

# Count cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set areas [dict create cells 0 taps 0 spares 0 ties 0 macros 0]
set counts [dict create cells 0 taps 0 spares 0 ties 0 macros 0]
set vt_counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set kind macros
  } elseif {[regexp {^spare_[0-9]+_tie} [$inst getName]]} {
    set kind ties
  } elseif {[string match spare_* [$inst getName]]} {
    set kind spares
  } elseif {[$master getType] in {CORE_WELLTAP CORE_ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set kind taps
  } else {
    set kind cells
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
      dict incr vt_counts $vt
    }
  }
  dict set areas $kind [expr {[dict get $areas $kind] + $area}]
  dict incr counts $kind
}
set total_area [tcl::mathop::+ {*}[dict values $areas]]
puts $summary [format "core %.1f um2, utilization %.2f %%" $core_area [expr {100.0 * $total_area / $core_area}]]
foreach kind {cells spares ties taps macros} {
  puts $summary [format "  %-7s %6d instances %9.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
set logic [dict get $counts cells]
dict for {vt count} $vt_counts {
  puts $summary [format "  Vt %-3s %6d cells (%.1f %%)" $vt $count [expr {100.0 * $count / $logic}]]
}
set spare_share [expr {100.0 * [dict get $counts spares] / ([dict get $counts cells] + [dict get $counts spares])}]
puts $summary [format "spare cells %d and %d ties, %.2f %% of the placed logic cells" \
  [dict get $counts spares] [dict get $counts ties] $spare_share]

# Write the spare map
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster] && ![string match *_tie* [$inst getName]]} {
    dict lappend clusters $cluster $inst
  }
}
set map [open $stage_dir/spare_map.rpt w]
puts $map "Spare map of $::env(DESIGN_NAME), written by flow/place_reports.tcl from the placed database"
puts $map [format "%-8s %9s %9s %-5s %s" cluster x_um y_um clock cells]
set centres {}
dict for {cluster insts} $clusters {
  set sum_x 0
  set sum_y 0
  set kinds [dict create]
  set clock -
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + [$box xCenter]}]
    set sum_y [expr {$sum_y + [$box yCenter]}]
    set master_name [[$inst getMaster] getName]
    regsub {_ASAP7_75t_.*} $master_name {} kind
    dict incr kinds $kind
    if {[is_flop $master_name]} {
      set clock [clock_source [$inst findITerm CLK]]
    }
  }
  set x [expr {$sum_x / double([llength $insts])}]
  set y [expr {$sum_y / double([llength $insts])}]
  lappend centres [list $x $y]
  set cells {}
  dict for {kind count} $kinds {
    lappend cells "$kind*$count"
  }
  puts $map [format "%-8s %9.2f %9.2f %-5s %s" $cluster [um $x] [um $y] $clock [join $cells " "]]
}

# Measure the reach of the clusters over the logic cells
set worst 0
set worst_cell ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set best -1
  foreach centre $centres {
    lassign $centre cx cy
    set distance [expr {hypot($cx - [$box xCenter], $cy - [$box yCenter])}]
    if {$best < 0 || $distance < $best} {
      set best $distance
    }
  }
  if {$best > $worst} {
    set worst $best
    set worst_cell [$inst getName]
  }
}
puts $map [format "clusters %d, farthest logic cell %.2f um from a cluster centre (%s)" \
  [dict size $clusters] [um $worst] $worst_cell]
close $map
puts $summary [format "spare clusters %d, farthest logic cell %.2f um from a centre" [dict size $clusters] [um $worst]]
if {[um $worst] > $::env(SPARE_REACH)} {
  puts $summary "FAIL a logic cell lies beyond $::env(SPARE_REACH) um of every spare cluster"
}

close $summary
