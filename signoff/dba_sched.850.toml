# Sign-off settings of the 850 MHz layout, which revisions A0 and B0 share

[[mode]]
name = "func"
sdc = ["constraints/dba_sched.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dba_sched.sdc"]

# Feed points, written by scripts/feed_points.py from the floorplan
[[rebuilt]]
committed = "signoff/dba_sched.feed.toml"
built = "build/dba_sched/feed/dba_sched.feed.toml"
