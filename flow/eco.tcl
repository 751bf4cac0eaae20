# Metal change on the routed database

# ECO_STAGE and ECO_INPUT_STAGE name a later revision's folder and the
# routed database it starts from (eco on route for B0)
set flow_stage [expr {[info exists ::env(ECO_STAGE)] ? $::env(ECO_STAGE) : "eco"}]
set input_stage [expr {[info exists ::env(ECO_INPUT_STAGE)] ? $::env(ECO_INPUT_STAGE) : "route"}]
set flow_input_db $::env(RESULTS_DIR)/$input_stage/$::env(DESIGN_NAME).odb
source flow/setup.tcl

# Time behind the built trees
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Apply the change, a script that rewires spare_* cells and clears the wires
# of the nets it touches, and route it
if {![info exists ::env(ECO_TCL)] || ![file exists $::env(ECO_TCL)]} {
  error "ECO_TCL must name the change to apply"
}
global_route -start_incremental
source $::env(ECO_TCL)
global_route -end_incremental
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $stage_dir/drc.rpt
global_connect

# Save before extraction, which drops the router's patches
save_stage

# A change that the router leaves with violations does not go on; the
# database is saved above for a look at them
set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [exec cat $stage_dir/drc.rpt]]]
}
if {$violations > 0} {
  error "detailed route left $violations violations, listed in $stage_dir/drc.rpt"
}

# Extract, read the parasitics back at each corner and report
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/$::env(DESIGN_NAME).spef
}
source flow/timing_reports.tcl
