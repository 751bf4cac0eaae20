name = "dba_sched-compact"
include = ["signoff/dba_sched_compact.limits.toml", "signoff/dba_sched.common.toml", "signoff/dba_sched.850.toml", "signoff/dba_sched_compact.feed.toml"]
design = "designs/dba_sched_compact.json"

# The compact derivative: revision B0's function at 850 MHz, synthesized and
# laid out afresh in a smaller outline
[files]
synth = "build/compact/synth/dba_sched.v"
def = "build/compact/eco_hold/dba_sched.def"
gds = "build/compact/eco_hold/dba_sched.gds"

# Feed points, written by scripts/feed_points.py from the derivative's floorplan
[[rebuilt]]
committed = "signoff/dba_sched_compact.feed.toml"
built = "build/compact/feed/dba_sched.feed.toml"

# Pins, written by scripts/pin_list.py from A0's floorplan, whose order the
# derivative keeps along each edge
[[rebuilt]]
committed = "flow/dba_sched_pins.tcl"
built = "build/dba_sched/pins/dba_sched_pins.tcl"
