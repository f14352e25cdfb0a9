include = "signoff/shkhara_sfb.limits.toml"
design = "design.json"

[files]
synth = "build/shkhara_sfb/results/1_2_yosys.v"
odb = "build/shkhara_sfb/results/6_final.odb"
gds = "build/shkhara_sfb/results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
