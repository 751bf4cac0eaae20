name = "dba_sched-g1000"
include = ["signoff/dba_sched_g1000.limits.toml", "signoff/dba_sched.common.toml", "signoff/dba_sched_g1000.feed.toml"]
design = "designs/dba_sched_g1000.json"

# The 1.0 GHz grade: revision B0's function, synthesized and laid out afresh
# at a 1,000 ps core clock in A0's outline and with A0's pins
[files]
synth = "build/g1000/synth/dba_sched.v"
def = "build/g1000/eco_hold/dba_sched.def"
gds = "build/g1000/eco_hold/dba_sched.gds"

[[mode]]
name = "func"
sdc = ["constraints/dba_sched_g1000.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dba_sched_g1000.sdc"]

# Feed points, written by scripts/feed_points.py from the grade's floorplan
[[rebuilt]]
committed = "signoff/dba_sched_g1000.feed.toml"
built = "build/g1000/feed/dba_sched.feed.toml"

# Pins, written by scripts/pin_list.py from A0's floorplan
[[rebuilt]]
committed = "flow/dba_sched_pins.tcl"
built = "build/dba_sched/pins/dba_sched_pins.tcl"

# Constraints, written by scripts/grade_sdc.py from A0's
[[rebuilt]]
committed = "constraints/dba_sched_g1000.sdc"
built = "build/g1000/sdc/dba_sched_g1000.sdc"
