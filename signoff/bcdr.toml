include = "signoff/bcdr.limits.toml"
design = "design.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/flow/results/asap7/bcdr/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/bcdr/base/6_final.odb"
gds = "build/flow/results/asap7/bcdr/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
