# Hold repair by ECO on the routed database
#
# Reads the routed stage with its extracted parasitics at the corners in
# CORNERS, then the constraints, so that the port budgets are taken against
# the clock arrivals of the routed layout. Repairs hold to HOLD_ECO_MARGIN
# (ps) on extracted wires, routes the changes, fills the rows again and routes
# once more around the fill. A level lists in its settings the corners to
# repair at; the stage's timing reports at every corner come from a session
# of their own (flow/stage_reports.tcl).

set flow_stage eco_hold
set input_dir $::env(RESULTS_DIR)/route
set flow_input_db $input_dir/$::env(DESIGN_NAME).odb
source flow/setup.tcl

foreach name {HOLD_ECO_MARGIN HOLD_ECO_ROUNDS HOLD_REPAIR_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_hold: $name is not set"
  }
}

# Extracted parasitics of the routed stage, then the constraints against them
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $input_dir/$::env(DESIGN_NAME).spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set summary [open $stage_dir/eco_hold.rpt w]
puts $summary "hold repair by ECO on the routed stage, margin $::env(HOLD_ECO_MARGIN) ps, corners $::env(CORNERS)"
foreach corner $::env(CORNERS) {
  puts $summary [format "before: %-6s hold WNS %6.1f ps, setup WNS %6.1f ps" $corner \
    [worst_slack -corner $corner -min] [worst_slack -corner $corner -max]]
}
step_time read

# Note every cell but the fill and its master
set before {}
foreach inst [$block getInsts] {
  if {![string match FILLER_* [$inst getName]]} {
    dict set before [$inst getName] [[$inst getMaster] getName]
  }
}

# Repair hold on extracted wires, with the delay cells free for it alone.
# The router's own repair of routed timing stands in the script that
# HOLD_REPAIR_TCL names: in each of up to HOLD_ECO_ROUNDS rounds it repairs,
# routes and extracts again, and it pads no end that meets the margin.
remove_fillers
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set_thread_count $::env(DETAILED_ROUTE_THREADS)
source $::env(HOLD_REPAIR_TCL)
set_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
step_time repair_routed_timing

set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match FILLER_* $name]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [[$inst getMaster] getName]} {
    incr changed
  }
}

# Fill the rows again and route the cleared nets in detail
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $stage_dir/drc.rpt -verbose 1
set_thread_count $::env(NUM_CORES)
check_antennas
global_connect
check_placement
step_time detailed_route

set violations 0
if {[file exists $stage_dir/drc.rpt]} {
  set violations [llength [regexp -all -inline {violation type} [exec cat $stage_dir/drc.rpt]]]
}
puts $summary "repair: $added cells added, $changed cells changed"
puts $summary "detailed route: $violations violations left"
close $summary
puts [exec cat $stage_dir/eco_hold.rpt]

# Save before extraction, which drops the router's patches
save_stage

# A layout that the router leaves with violations does not go on; the
# database is saved above for a look at them
if {$violations > 0} {
  error "detailed route left $violations violations, listed in $stage_dir/drc.rpt"
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $stage_dir/$::env(DESIGN_NAME).spef
step_time extraction
