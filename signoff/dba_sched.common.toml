# Sign-off settings that revisions A0 and B0 and the 1.0 GHz grade share

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

# Clocks, resets and scan ports, which the specification's port budgets do not name
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# Shift: the tester gets 40% of the 10 ns period on each side
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets, released through two-flop reset synchronizers"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode holds the reset synchronizers' outputs inactive in shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs_core.ack"]
reason = "four-phase request and acknowledge of a register access, two flops each way"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_addr", "u_regs.req_write", "u_regs.req_wdata", "u_regs.req_strb", "u_regs_core.ack_rdata", "u_regs_core.ack_err"]
reason = "held from before the request until after the acknowledge, and captured through clock gates enabled from the synchronized levels"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches eight chains"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot"]
reason = "the interface document ignores them: every access is 32 bits wide and aligned, and protection is not used"
