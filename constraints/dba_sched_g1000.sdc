# dba_sched timing constraints of the 1.0 GHz grade

# The grade keeps every constraint of the 850 MHz block (mode, uncertainty,
# derates, port budgets in ps, scan shift at 10 ns, resets and the register
# crossing) and shortens the core clock to 1,000 ps. The 850 MHz file is read
# as it stands, with its one core period setting replaced, so that the two
# files can't drift apart. The reset and crossing bounds of one core period
# follow the shorter period.
set dba_sdc_base constraints/dba_sched.sdc
set dba_sdc_period_line "set clk_period 1176"
set dba_sdc_channel [open $dba_sdc_base r]
set dba_sdc_text [read $dba_sdc_channel]
close $dba_sdc_channel
if {[regsub -all -line "^${dba_sdc_period_line}\$" $dba_sdc_text "set clk_period 1000" dba_sdc_text] != 1} {
  error "dba_sched_g1000.sdc: '$dba_sdc_period_line' not found once in $dba_sdc_base"
}
eval $dba_sdc_text

# Scan ports in function
# The tester's 40% of the core period is 400 ps at 1.0 GHz, less than the
# 470 ps that every port without a budget of its own gets in function (the
# 850 MHz block's 40% of 1,176 ps met it). In function the scan inputs reach
# only the flops' deselected scan pins and the scan outputs are unused, so
# they keep the 470 ps of the other ports there; shift keeps its 40% of the
# 10 ns period.
if {$mode ne "shift"} {
  set_input_delay {*}$core_edge -max 470 $core_scan_inputs
  set_output_delay {*}$core_edge -max 470 $core_scan_outputs
}
