include = "signoff/dba_sched.limits.toml"
design = "design.json"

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

[files]
synth = "build/dba_sched/synth/dba_sched.v"
def = "build/dba_sched/final/dba_sched.def"
gds = "build/dba_sched/final/dba_sched.gds"
