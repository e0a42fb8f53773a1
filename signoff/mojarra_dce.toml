include = "signoff/mojarra_dce.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/mojarra_dce/base/1_2_yosys.v"
odb = "build/flow/results/asap7/mojarra_dce/base/6_final.odb"
gds = "build/flow/results/asap7/mojarra_dce/base/6_final.gds"

# project models of the macros: plain overwrite, unknown read data after a deselected cycle
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
