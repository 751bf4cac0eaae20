# Placement of dba_sched

set flow_stage place
set flow_input_db $::env(RESULTS_DIR)/floorplan/$::env(DESIGN_NAME).odb
source flow/setup.tcl
source flow/scan.tcl

# Place globally, timing driven
global_placement -timing_driven -density $::env(PLACE_DENSITY)
step_time global_placement

# Add spares, then stitch the chains with the spare flip-flops in them
source flow/spares.tcl
step_time spares
source flow/scan_stitch.tcl
step_time scan_stitch

# Buffer the ports and repair slew, load and fanout
estimate_parasitics -placement
buffer_ports
repair_design
step_time repair_design

# Legalize and check
detailed_placement
optimize_mirroring
check_placement -verbose
step_time detailed_placement

# Report and save
source flow/place_reports.tcl
step_time reports
save_stage

# Route globally for congestion, after the save, which keeps no guides
global_route -allow_congestion -verbose -congestion_report_file $stage_dir/congestion.rpt
set congested 0
if {[file exists $stage_dir/congestion.rpt]} {
  set congested [llength [regexp -all -inline {violation type} [exec cat $stage_dir/congestion.rpt]]]
}
set summary [open $stage_dir/place.rpt a]
puts $summary "global route: $congested congested places"
close $summary
step_time global_route
puts [exec cat $stage_dir/place.rpt]
