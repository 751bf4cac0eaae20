# Slack through the pins of a metal change

set flow_stage $::env(ECO_STAGE)
set flow_input_db $::env(RESULTS_DIR)/$flow_stage/$::env(DESIGN_NAME).odb
source flow/setup.tcl

# Time behind the built trees, with the stage's extracted parasitics
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $stage_dir/$::env(DESIGN_NAME).spef
}

# Report the worst setup path at each corner, and the worst hold path, of
# each pin: -to for a D input, -through for any other
set report [open $stage_dir/eco_paths.rpt w]
puts $report [format "%-32s %-6s %10s %10s" pin corner "setup (ps)" "hold (ps)"]
foreach pin $::env(ECO_PATH_PINS) {
  if {[get_pins -quiet $pin] eq ""} {
    error "eco_paths: pin $pin not found"
  }
  set side [expr {[string match */D $pin] ? "-to" : "-through"}]
  foreach corner $::env(CORNERS) {
    set slacks {}
    foreach delay {max min} {
      set file $stage_dir/eco_path.tmp
      report_checks $side [get_pins $pin] -path_delay $delay -corner $corner -digits 1 > $file
      set text [exec cat $file]
      if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
        error "eco_paths: no $delay path at $corner for $pin"
      }
      lappend slacks $slack
      exec cp $file $stage_dir/eco_path_[string map {/ _} $pin]_${corner}_$delay.rpt
    }
    puts $report [format "%-32s %-6s %10.1f %10.1f" $pin $corner {*}$slacks]
  }
}
file delete $stage_dir/eco_path.tmp
close $report
puts [exec cat $stage_dir/eco_paths.rpt]
