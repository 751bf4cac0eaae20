name = "dba_sched-c0"
include = ["signoff/dba_sched.limits.toml", "signoff/dba_sched.common.toml", "signoff/dba_sched.850.toml", "signoff/dba_sched.feed.toml"]
design = "eco/c0/design.json"

[files]
synth = "build/c0/synth/dba_sched.v"
def = "build/dba_sched/eco_c0/dba_sched.def"
gds = "build/dba_sched/eco_c0/dba_sched.gds"

# Revision C0 changes metal only, on the spare cells that B0 left
[frozen]
start = "build/dba_sched/route/dba_sched.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "revision C0 is a metal-only respin of the routed B0 database, itself a metal-only respin of A0"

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
