include = ["signoff/dba_sched.limits.toml", "signoff/dba_sched.common.toml", "signoff/dba_sched.850.toml", "signoff/dba_sched.feed.toml"]
design = "design.json"

[files]
synth = "build/dba_sched/synth/dba_sched.v"
def = "build/dba_sched/route/dba_sched.def"
gds = "build/dba_sched/route/dba_sched.gds"
