# Revision B0 on A0's spare cells

set eco_prefix b0
source flow/eco_spares.tcl
