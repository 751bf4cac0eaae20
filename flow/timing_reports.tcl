# Timing reports of a stage

# Write the paths of each corner
foreach corner $::env(CORNERS) {
  report_checks -corner $corner -path_delay max -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $stage_dir/setup_$corner.rpt
  report_checks -corner $corner -path_delay min -sort_by_slack -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    > $stage_dir/hold_$corner.rpt
}

# Sum up slack, area and cells
set timing [open $stage_dir/timing.rpt w]
puts $timing "corner  setup WNS  setup TNS  hold WNS  hold TNS   (ps)"
foreach corner $::env(CORNERS) {
  puts $timing [format "%-6s %10.1f %10.1f %9.1f %9.1f" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
set cell_area 0.0
set cell_count 0
set core [$block getCoreArea]
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set used_area [expr {$used_area + $area}]
  if {![$master isBlock] && [$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}
puts $timing [format "cells %d, %.1f um2 without macros, taps and fill; utilization %.2f %% with macros and taps, without fill" \
  $cell_count $cell_area [expr {100.0 * $used_area / ([um [$core dx]] * [um [$core dy]])}]]
close $timing
puts [exec cat $stage_dir/timing.rpt]
