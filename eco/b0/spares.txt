# Spare cells of revision B0, one gate a line
#
# gate CHANGE NAME CLUSTER_INDEX CELL PIN=NET or PIN=@GATE ...
# reconnect CHANGE INSTANCE PIN NET @GATE

# Minimum grant
gate 1 short_low_n      015_09  INVx1    A=_13038_
gate 1 short_low        015_00  NAND2x1  A=@short_low_n B=_13143_
reconnect 1 _26623_ A _13038_ @short_low

# Late-grant compare
gate 2 late_sign        048_08  XNOR2x1  A=_00190_ B=_01347_
gate 2 late_carry1      048_06  MAJx2    A=net3 B=_13632_ C=@late_sign
gate 2 late_either1     024_00  NAND2x1  A=_12471_ B=_01337_
gate 2 late_carry2      024_03  AOI22x1  A1=_00180_ A2=_13633_ B1=@late_carry1 B2=@late_either1
gate 2 late_both2       024_14  NOR2x1   A=net4 B=_13634_
gate 2 late_carry3      024_05  OAI22x1  A1=net5 A2=_01338_ B1=@late_carry2 B2=@late_both2
gate 2 late_either3     051_00  NAND2x1  A=_12480_ B=_01339_
gate 2 late_carry4      051_03  AOI22x1  A1=_00182_ A2=_13635_ B1=@late_carry3 B2=@late_either3
gate 2 late_both4       051_01  NOR2x1   A=_00183_ B=_13636_
gate 2 late_carry5      051_05  OAI22x1  A1=net8 A2=_01340_ B1=@late_carry4 B2=@late_both4
gate 2 late_carry6      064_06  MAJx2    A=net10 B=_13637_ C=@late_carry5
gate 2 late_carry7      015_06  MAJx2    A=_00185_ B=_13638_ C=@late_carry6
gate 2 late_carry8      014_06  MAJx2    A=_00186_ B=_13639_ C=@late_carry7
gate 2 late_carry9      051_06  MAJx2    A=_00187_ B=_13640_ C=@late_carry8
gate 2 late_carry10     024_06  MAJx2    A=_00188_ B=_13641_ C=@late_carry9
gate 2 late_carry11     025_06  MAJx2    A=_00189_ B=_13642_ C=@late_carry10
gate 2 late_pop         024_07  XOR2x1   A=@late_sign B=@late_carry11

# Late-grant flag and STATUS
gate 2 status_select_n  032_00  NAND2x1  A=_11965_ B=_11506_
gate 2 status_read8     032_04  OAI21x1  A1=@status_select_n A2=@late_flag B=_11912_
gate 2 status_write     032_01  NOR2x1   A=_11505_ B=@status_select_n
gate 2 write_one8       032_14  NOR2x1   A=net292 B=net276
gate 2 late_hold        032_02  AOI21x1  A1=@write_one8 A2=@status_write B=@late_flag
gate 2 late_next_n      024_02  AOI21x1  A1=_09250_ A2=@late_pop B=@late_hold
gate 2 late_next        024_01  NOR2x1   A=net1256 B=@late_next_n
gate 2 late_flag        032_11  SDFHx1   D=@late_next
reconnect 2 _25523_ B2 _11913_ @status_read8
