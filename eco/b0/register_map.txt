# Registers of revision B0 that sit on spare flip-flops
# The spare keeps its A0 name in the layout. The proof against the B0
# synthesized netlist reads a copy with the synthesized name.
spare_032_11_sdfhx1 u_regs_core.late_flag$_SDFF_PP0_
