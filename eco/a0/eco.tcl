# Revision A0's mend on its own spare cells

set eco_prefix a0
source flow/eco_spares.tcl
