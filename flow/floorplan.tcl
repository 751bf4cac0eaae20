# Floorplan of dba_sched

set flow_stage floorplan
source flow/setup.tcl
source flow/scan.tcl

# Measure cells after the scan swap, and macros
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne "" && ![scan_excluded [$inst getName]]} {
    set twin_master [[ord::get_db] findMaster $twin]
    set area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# Size the core for the starting utilization and aspect ratio, unless
# DIE_AREA and CORE_AREA fix the outline
set site_width [um [[find_site $::env(PLACE_SITE)] getWidth]]
# Core edges fall on 2.16 um, where rows (0.27) and M4 tracks (0.048) meet, so
# that macros flush with the core have their pins on track
set edge_step 2.16
set core_target [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
set core_height [expr {sqrt($core_target * $::env(CORE_ASPECT_RATIO))}]
set core_height [expr {round($core_height / $edge_step) * $edge_step}]
# The width takes up the rounding of the height; rounded down, it keeps the
# utilization at or just over the target
set core_width [expr {floor($core_target / $core_height / $site_width) * $site_width}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set fixed_outline [expr {[info exists ::env(DIE_AREA)] && $::env(DIE_AREA) ne ""}]
if {$fixed_outline} {
  lassign $::env(DIE_AREA) die_x1 die_y1 die_width die_height
  lassign $::env(CORE_AREA) core_x1 core_y1 core_x2 core_y2
  if {$die_x1 != 0 || $die_y1 != 0 || $core_x1 != $margin || $core_y1 != $margin} {
    error "DIE_AREA must start at the origin and CORE_AREA at the core margin of $margin um"
  }
  set core_width [expr {$core_x2 - $core_x1}]
  set core_height [expr {$core_y2 - $core_y1}]
}
puts [format "Cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f %%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Make the rows and tracks
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)
set_signal_layers

# Place the macros
source flow/macros.tcl

# Block the north-east corner for the process monitor
set die [$block getDieArea]
set keepout_size [dbu $::env(KEEPOUT_SIZE)]
set keepout [list [expr {[$die xMax] - $keepout_size}] [expr {[$die yMax] - $keepout_size}] [$die xMax] [$die yMax]]
lassign $keepout keepout_x1 keepout_y1 keepout_x2 keepout_y2
odb::dbBlockage_create $block {*}$keepout
foreach layer_name {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout
}

# Cut the rows that reach into the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y1 || [$box xMax] <= $keepout_x1} {
    continue
  }
  set row_site [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr {($keepout_x1 - [$box xMin]) / $spacing}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
}

# Place taps and end caps
tapcell -distance $::env(TAPCELL_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# Place the pins, build the grid and swap in scan flops
source flow/pins.tcl
source $::env(PDN_TCL)
source flow/scan_swap.tcl
global_connect

# Report the outline and the macros
set core [$block getCoreArea]
set placed_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set report [open $stage_dir/floorplan.rpt w]
puts $report [format "die        %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
puts $report [format "core       %.3f x %.3f um at (%.3f, %.3f)" [um [$core dx]] [um [$core dy]] [um [$core xMin]] [um [$core yMin]]]
puts $report [format "cells      %.1f um2 after the scan swap" $cell_area]
puts $report [format "macros     %.1f um2" $macro_area]
puts $report [format "starting utilization %.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]]
puts $report [format "with taps  %.2f %%" [expr {100.0 * $placed_area / ([um [$core dx]] * [um [$core dy]])}]]
puts $report [format "keep-out   (%.3f, %.3f) to (%.3f, %.3f)" [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]]
puts $report "macro      master            x        y        orient"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $report [format "%-36s %-16s %8.3f %8.3f %s" [$inst getName] [[$inst getMaster] getName] \
      [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
  }
}
close $report
puts [exec cat $stage_dir/floorplan.rpt]

save_stage
