# Registers of revisions B0 and C0 that sit on spare flip-flops
# The spare keeps its A0 name in the layout. The proof against the C0
# synthesized netlist reads a copy with the synthesized names, B0's late
# flag included.
spare_032_11_sdfhx1 u_regs_core.late_flag$_SDFF_PP0_
spare_023_11_sdfhx1 u_regs_core.min_grant_off$_SDFFE_PP0P_
spare_015_11_sdfhx1 u_split.min_off_q$_DFFE_PP_
