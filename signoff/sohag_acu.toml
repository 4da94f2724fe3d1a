include = ["signoff/sohag_acu.limits.toml", "signoff/sohag_acu_common.toml"]
design = "design.json"

[files]
synth = "build/synth/sohag_acu.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sohag_acu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sohag_acu_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sohag_acu_mbist.sdc"]
