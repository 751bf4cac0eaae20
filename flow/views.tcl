# Hand-off views of the routed block
#
# VIEW_STAGE names the routed database: route for A0, eco for B0.
#
# VIEW_CORNER empty: the abstract LEF, the functional-mode SDC with its port
# budgets resolved, the netlist and the parasitics. VIEW_CORNER slow or fast:
# the Liberty timing model of that corner alone, since a session with both
# corners loaded gives the fast model the slow corner's clock-to-output. The
# timing models are written from a copy of the SDC without set_driving_cell,
# which would otherwise count the input driver into every arc.

set view_stage $::env(VIEW_STAGE)
set flow_stage [expr {$view_stage eq "route" ? "views" : "views_$view_stage"}]
set flow_input_db $::env(RESULTS_DIR)/$view_stage/$::env(DESIGN_NAME).odb
set ::SIGNOFF_MODE func
source flow/setup.tcl

# Time behind the built trees, with the routed parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set routed_dir $::env(RESULTS_DIR)/$view_stage
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $routed_dir/$::env(DESIGN_NAME).spef
}

set name $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
if {$corner eq ""} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$name.lef
  write_sdc -no_timestamp $stage_dir/$name.sdc
  write_verilog $stage_dir/$name.v
  file copy -force $routed_dir/$name.spef $stage_dir/$name.spef
  puts "views: wrote $name.lef, $name.sdc, $name.v and $name.spef"
} else {
  if {$::env(CORNERS) ne $corner} {
    error "views: a timing model needs CORNERS = $corner alone"
  }
  write_timing_model -library_name ${name}_$corner -cell_name $name $stage_dir/${name}_$corner.lib
  puts "views: wrote ${name}_$corner.lib"
}
