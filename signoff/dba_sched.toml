include = ["signoff/dba_sched.limits.toml", "signoff/dba_sched.common.toml", "signoff/dba_sched.850.toml", "signoff/dba_sched.feed.toml"]
design = "eco/a0/design.json"

[files]
synth = "build/a0/synth/dba_sched.v"
def = "build/dba_sched/eco_a0/dba_sched.def"
gds = "build/dba_sched/eco_a0/dba_sched.gds"

# A0's mend changes metal only, on A0's spare cells
[frozen]
start = "build/dba_sched/route/dba_sched.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "A0 as handed over is its routed database from the frozen RTL with the mend in metal only"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
