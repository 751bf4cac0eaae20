# Routing of dba_sched

set flow_stage route
set flow_input_db $::env(RESULTS_DIR)/cts/$::env(DESIGN_NAME).odb
source flow/setup.tcl

# Time behind the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route globally. Overflow stops the stage here.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
global_route -congestion_report_file $stage_dir/congestion.rpt -verbose
step_time global_route

# Repair setup and hold on the global routes, at both corners, with the
# delay cells free for hold alone
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
step_time repair_timing

# Route in detail only with timing nearly met
set global_report [open $stage_dir/global_route.rpt w]
puts $global_report "corner  setup WNS  hold WNS   (ps, global routes)"
set far_off {}
foreach corner $::env(CORNERS) {
  set setup [worst_slack -corner $corner -max]
  set hold [worst_slack -corner $corner -min]
  puts $global_report [format "%-6s %10.1f %9.1f" $corner $setup $hold]
  if {$setup < $::env(ROUTE_SETUP_SLACK_MIN) || $hold < $::env(ROUTE_HOLD_SLACK_MIN)} {
    lappend far_off $corner
  }
}
close $global_report
puts [exec cat $stage_dir/global_route.rpt]
if {[llength $far_off] > 0} {
  error "timing at global route is too far off to route in detail at [join $far_off {, }]"
}

# Repair antennas, then fill the rows, decaps included, ahead of the
# detailed route, which then routes around them
repair_antennas
check_placement
filler_placement $::env(FILL_CELLS)
global_connect
step_time antennas_and_fill

# Route in detail, with more threads
set_thread_count $::env(DETAILED_ROUTE_THREADS)
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $stage_dir/drc.rpt -verbose 1
set_thread_count $::env(NUM_CORES)
check_antennas
global_connect
check_placement
step_time detailed_route

# Count the router's violations and the wire
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [exec cat $stage_dir/drc.rpt]]]
}
set wire_length 0.0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_length [expr {$wire_length + [um [$wire getLength]]}]
  }
}
set summary [open $stage_dir/route.rpt w]
puts $summary "global route: no overflow (the stage stops on overflow)"
puts $summary "detailed route: $violations violations left, [format %.0f $wire_length] um of signal wire"
close $summary

# Save before extraction, which drops the router's patches
save_stage

# A layout that the router leaves with violations does not go on; the
# database is saved above for a look at them
if {$violations > 0} {
  error "detailed route left $violations violations, listed in $stage_dir/drc.rpt"
}

# Extract and write the parasitics, which serve every corner, since the kit
# has one set of extraction rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/$::env(DESIGN_NAME).spef
}
source flow/timing_reports.tcl
step_time reports
