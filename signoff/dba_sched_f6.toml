name = "dba_sched-f6"
include = ["signoff/dba_sched_f6.limits.toml", "signoff/dba_sched.common.toml", "signoff/dba_sched.850.toml", "signoff/dba_sched_f6.feed.toml"]
design = "designs/dba_sched_f6.json"

# The six-level derivative: revision B0's function with FLOP_LEVELS 6 (heap
# level 6 in two 32x46 macros) at 850 MHz, synthesized and laid out afresh
# in a smaller outline
[files]
synth = "build/f6/synth/dba_sched.v"
def = "build/f6/route/dba_sched.def"
gds = "build/f6/route/dba_sched.gds"

# Feed points, written by scripts/feed_points.py from the derivative's floorplan
[[rebuilt]]
committed = "signoff/dba_sched_f6.feed.toml"
built = "build/f6/feed/dba_sched.feed.toml"

# Pins, written by scripts/pin_list.py from A0's floorplan, whose order the
# derivative keeps along each edge
[[rebuilt]]
committed = "flow/dba_sched_pins.tcl"
built = "build/dba_sched/pins/dba_sched_pins.tcl"

# Heap level 6's macros, which only this level holds
[[macro]]
name = "fakeram_32x46"
model = ["models/fakeram_32x46.sv"]
