# Routing of dba_sched

set flow_stage route
set flow_input_db $::env(RESULTS_DIR)/cts/$::env(DESIGN_NAME).odb
source flow/setup.tcl

# Time behind the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Route globally and repair on the global routes
global_route -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental

# Route in detail and fill
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $stage_dir/drc.rpt
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Save before extraction, which drops the router's patches, then report
save_stage
extract_parasitics -ext_model_file $::env(RCX_RULES)
report_checks -path_delay max -sort_by_slack -group_path_count 10 -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $stage_dir/hold.rpt
