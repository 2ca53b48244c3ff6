include = "signoff/srsc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/srsc/base/1_synth.v"
odb = "build/flow/results/asap7/srsc/base/6_final.odb"
gds = "build/flow/results/asap7/srsc/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/srsc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srsc_shift.sdc"]
