# Spare cells of revision A0's mend, drawn on A0's routed netlist, one gate a line
#
# gate CHANGE NAME CLUSTER_INDEX CELL PIN=NET or PIN=@GATE ...
# reconnect CHANGE INSTANCE PIN NET @GATE

# Insert only while CTRL.ENABLE is set (input C stays on the tie net, so the MAJx2 is an AND2)
gate 1 insert_enabled     052_06  MAJx2    A=_22536_ B=_14161_
reconnect 1 u_intake.inserted$_DFF_P_ D _22536_ @insert_enabled

# Credit bits 1 to 6 not all zero
gate 2 credit_set34       051_13  NAND2x1  A=_02013_ B=_02014_
gate 2 credit_set56       015_13  NAND2x1  A=_02015_ B=_02016_
gate 2 credit_zero3456    014_01  NOR2x1   A=@credit_set34 B=@credit_set56
gate 2 credit_zero12      064_01  NOR2x1   A=_15299_ B=_15300_
gate 2 credit_set_low     014_00  NAND2x1  A=@credit_zero3456 B=@credit_zero12

# Credit bits 0 and 7 to 11 not all zero
gate 2 credit_set07       064_00  NAND2x1  A=_02010_ B=_02017_
gate 2 credit_set89       064_13  NAND2x1  A=_02018_ B=_02019_
gate 2 credit_zero0789    014_14  NOR2x1   A=@credit_set07 B=@credit_set89
gate 2 credit_zero1011    064_14  NOR2x1   A=_15308_ B=_15309_
gate 2 credit_set_high    014_13  NAND2x1  A=@credit_zero0789 B=@credit_zero1011

# Status allocation also at zero credit
gate 2 status_next        014_04  OAI21x1  A1=@credit_set_low A2=@credit_set_high B=_15393_
gate 2 request0_next      051_04  OAI21x1  A1=@credit_set_low A2=@credit_set_high B=_15408_
reconnect 2 u_split.size_status$_DFF_P_ D _15392_ @status_next
reconnect 2 u_split.size_request\[0\]$_DFF_P_ D _15409_ @request0_next
