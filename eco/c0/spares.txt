# Spare cells of revision C0, drawn on B0's routed netlist, one gate a line
#
# gate CHANGE NAME CLUSTER_INDEX CELL PIN=NET or PIN=@GATE ...
# reconnect CHANGE INSTANCE PIN NET @GATE
# free CHANGE SPARE_CELL TIE_NET

# MIN_GRANT_OFF, beside the CTRL flops
gate 1 min_off_hold       023_01  NOR2x1   A=_22496_ B=@min_off
gate 1 min_off_next_n     023_02  AOI21x1  A1=_22496_ A2=net265 B=@min_off_hold
gate 1 min_off_next       023_14  NOR2x1   A=net1256 B=@min_off_next_n
gate 1 min_off            023_11  SDFHx1   D=@min_off_next

# CTRL read-back at bit 2
gate 1 ctrl_rdata2_n      024_09  INVx1    A=_11825_
gate 1 ctrl_read2         024_04  OAI21x1  A1=_11509_ A2=@min_off B=@ctrl_rdata2_n
reconnect 1 _25435_ B2 _11825_ @ctrl_read2

# Copy at the cutoff
gate 1 min_off_cut_next   014_03  AOI22x1  A1=_15336_ A2=@min_off B1=net144 B2=@min_off_cut
gate 1 min_off_cut        015_11  SDFHx1   D=@min_off_cut_next
gate 1 min_off_cut_q      015_12  INVx2    A=@min_off_cut

# Minimum grant, off while the copy is set
gate 1 short_low          015_04  OAI21x1  A1=_13143_ A2=@min_off_cut_q B=b0_short_low_n
reconnect 1 _26623_ A b0_short_low @short_low
free 1 spare_015_00_nand2x1 spare_015_low0
