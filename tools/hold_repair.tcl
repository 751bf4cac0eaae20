# Hold repair on extracted wires, sourced by flow/hold_eco.tcl
#
# laypnr's repair_routed_timing repairs on extracted parasitics, routes and
# extracts again in each round, and takes back a round that does worse.
# -hold_missed_only keeps laypnr's hold repair from padding ends that meet
# the margin; slew and capacitance repair and the move of late nets to
# faster layers are left out, so that the ECO changes hold paths alone.
repair_routed_timing -rounds $::env(HOLD_ECO_ROUNDS) -hold_margin $::env(HOLD_ECO_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args {-hold_missed_only} -skip_design -skip_layers
