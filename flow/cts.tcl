# Clock tree of dba_sched

set flow_stage cts
set flow_input_db $::env(RESULTS_DIR)/place/$::env(DESIGN_NAME).odb
source flow/setup.tcl

# Build the trees, with clock wires priced on M5, where they are routed
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf $::env(CTS_BUF_CELL) -buf_list $::env(CTS_BUF_CELL) -sink_clustering_enable

# Read the constraints again, since port budgets count from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Repair setup and hold
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

# Report and save
report_checks -path_delay max -sort_by_slack -group_path_count 10 -digits 1 > $stage_dir/setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 10 -digits 1 > $stage_dir/hold.rpt
report_clock_skew > $stage_dir/skew.rpt
save_stage
