include = "signoff/pms.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/pms/base/1_synth.v"
odb = "build/flow/results/asap7/pms/base/6_final.odb"
gds = "build/flow/results/asap7/pms/base/6_final.gds"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/pms_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pms_shift.sdc"]

[power]
mode = "func"
corner = "SS"
workload = "test=workload"
