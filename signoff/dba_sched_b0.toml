name = "dba_sched-b0"
include = ["signoff/dba_sched.limits.toml", "signoff/dba_sched.common.toml", "signoff/dba_sched.850.toml", "signoff/dba_sched.feed.toml"]
design = "eco/b0/design.json"

[files]
synth = "build/b0/synth/dba_sched.v"
def = "build/dba_sched/eco/dba_sched.def"
gds = "build/dba_sched/eco/dba_sched.gds"

# Revision B0 changes metal only, on A0's spare cells
[frozen]
start = "build/dba_sched/route/dba_sched.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "revision B0 is a metal-only respin of the routed A0 database"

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
