# Libraries, design and constraints

set flow_start [clock milliseconds]
set_thread_count $::env(NUM_CORES)

# Read the slow and the fast corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# Read the netlist, or the database of the stage before
if {[info exists flow_input_db]} {
  read_db $flow_input_db
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_verilog $::env(SYNTH_NETLIST_FILES)
  link_design $::env(DESIGN_NAME)
}

# Read the constraints
if {![file exists $::env(SDC_FILE)]} {
  error "constraints $::env(SDC_FILE) not found"
}
read_sdc $::env(SDC_FILE)

# Set wire values. The platform gives M8 and M9 no resistance, which stops
# grid analysis.
source $::env(SET_RC_TCL)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $::env(DONT_USE_CELLS)

# Keep signals on M2 to M7, once the floorplan has made tracks
proc set_signal_layers {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
if {[info exists flow_input_db]} {
  set_signal_layers
}

# Set up the stage folder
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_dir $::env(RESULTS_DIR)/$flow_stage
file mkdir $stage_dir

# Convert database units and microns
proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# Find a site in the libraries
proc find_site {name} {
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $name]
    if {$site ne "NULL"} {
      return $site
    }
  }
  error "site $name not found"
}

# Log the time of each step
set step_start [clock milliseconds]
proc step_time {name} {
  set now [clock milliseconds]
  puts [format "Step %s took %.1f s" $name [expr {($now - $::step_start) / 1000.0}]]
  set ::step_start $now
}

# Save the stage with its runtime, and a DEF and netlist for other tools
proc save_stage {} {
  set name $::env(DESIGN_NAME)
  write_db $::stage_dir/$name.odb
  write_def $::stage_dir/$name.def
  write_verilog $::stage_dir/$name.v
  set seconds [expr {([clock milliseconds] - $::flow_start) / 1000.0}]
  set out [open $::stage_dir/runtime.txt w]
  puts $out [format "%s %.1f s" $::flow_stage $seconds]
  close $out
  puts [format "Stage %s saved after %.1f s" $::flow_stage $seconds]
}
