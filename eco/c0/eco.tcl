# Revision C0 on the spare cells that B0 left

set eco_prefix c0
source flow/eco_spares.tcl
