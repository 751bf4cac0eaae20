# Timing reports of a saved stage at every corner, in a session of their own
#
# REPORT_STAGE names the stage. Its extracted parasitics are read first and
# the constraints after them, so that the port budgets are taken against the
# clock arrivals of the routed layout.

set flow_stage $::env(REPORT_STAGE)
set flow_input_db $::env(RESULTS_DIR)/$flow_stage/$::env(DESIGN_NAME).odb
source flow/setup.tcl

foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/$::env(DESIGN_NAME).spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source flow/timing_reports.tcl
