# dba_sched timing constraints

# Mode
# The layout flow reads this file with no mode named and leaves the scan
# controls free, so that shift paths are timed and repaired along with the
# function. Sign-off names the mode (func or shift) and holds them.
set mode free
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {free func shift}} {
  error "dba_sched.sdc: no constraints for mode $mode"
}

# Core clock
set clk_period 1176
if {$mode eq "shift"} {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# APB clock
set pclk_period 10000
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 35 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Derates
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The macros have a typical view only, which serves every corner, so they
# take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Scan controls
if {$mode eq "func"} {
  # Hold scan and test off, as in functional operation.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # Hold shift: every scan flop selects its scan input, every clock gate is
  # open and both synchronized resets are held inactive.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Hold test_mode low in the layout flow too. It only holds the synchronized
  # resets inactive and is constant in both timed modes, so none of its paths
  # needs repair.
  set_case_analysis 0 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Port budgets from the mean clock arrival at the registers
# In shift the tester gets 40% of the period on each side of every port.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set apb_edge [at_mean_arrival pclk]
proc budget {mode clock_period ps} {
  if {$mode eq "shift"} {
    return [expr {0.4 * $clock_period}]
  }
  return $ps
}

# Report link
set rpt_inputs [get_ports {rpt_valid rpt_data*}]
set_input_delay {*}$core_edge -max [budget $mode $clk_period 470] $rpt_inputs
set_input_delay {*}$core_edge -min 0 $rpt_inputs
set_output_delay {*}$core_edge -max [budget $mode $clk_period 470] [get_ports rpt_ready]
set_output_delay {*}$core_edge -min 0 [get_ports rpt_ready]

# Frame start
set_input_delay {*}$core_edge -max [budget $mode $clk_period 590] [get_ports frame_sync]
set_input_delay {*}$core_edge -min 0 [get_ports frame_sync]

# Allocation link
set map_outputs [get_ports {map_valid map_data* map_last}]
set_input_delay {*}$core_edge -max [budget $mode $clk_period 530] [get_ports map_ready]
set_input_delay {*}$core_edge -min 0 [get_ports map_ready]
set_output_delay {*}$core_edge -max [budget $mode $clk_period 530] $map_outputs
set_output_delay {*}$core_edge -min 0 $map_outputs

# APB
set apb_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_edge -max [budget $mode $pclk_period 4000] $apb_inputs
set_input_delay {*}$apb_edge -min 0 $apb_inputs
set_output_delay {*}$apb_edge -max [budget $mode $pclk_period 4500] $apb_outputs
set_output_delay {*}$apb_edge -min 0 $apb_outputs

# Scan chains
# Chains 0 to 6 shift on clk and chain 7 on pclk. The tester gets 40% of the
# chain's clock period on each side in every mode.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_edge -max [expr {0.4 * $clk_period}] $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max [expr {0.4 * $clk_period}] $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$apb_edge -max [expr {0.4 * $pclk_period}] [get_ports {scan_in[7]}]
set_input_delay {*}$apb_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_edge -max [expr {0.4 * $pclk_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$apb_edge -min 0 [get_ports {scan_out[7]}]

# Scan enable in the layout flow
if {$mode eq "free"} {
  # Bound scan_en as a static input to 60% of the core period. It reaches
  # clock gates and scan flops of both clocks, so a delay against either
  # clock would time the other domain's paths as a crossing.
  set_max_delay -from [get_ports scan_en] -ignore_clock_latency [expr {0.6 * $clk_period}]
  set_false_path -hold -from [get_ports scan_en]
}

# Asynchronous resets
# Both resets assert asynchronously and are released through the reset
# synchronizers. Bound each to one period of its domain, and drop the hold
# check, which the two synchronizer flops make meaningless.
set_max_delay -from [get_ports rst_n] -ignore_clock_latency $clk_period
set_false_path -hold -from [get_ports rst_n]
set_max_delay -from [get_ports presetn] -ignore_clock_latency $pclk_period
set_false_path -hold -from [get_ports presetn]

# Register crossing
# The APB unit and the core registers exchange a four-phase request and
# acknowledge, each synchronized by two flops, with address, data and read
# data held from before the request until after the acknowledge. Bound every
# path between the clocks to one period of the capturing clock, which keeps
# the held words settled before the synchronized level enables their
# capture, and drop the hold check, which the handshake covers.
set_max_delay -from [get_clocks pclk] -to [get_clocks clk] -ignore_clock_latency $clk_period
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
set_max_delay -from [get_clocks clk] -to [get_clocks pclk] -ignore_clock_latency $pclk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
