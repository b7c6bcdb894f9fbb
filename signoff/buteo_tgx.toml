include = "signoff/buteo_tgx.limits.toml"
design = "design.json"

[files]
synth = "build/synth/buteo_tgx.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
