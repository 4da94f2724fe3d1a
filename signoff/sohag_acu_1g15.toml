include = ["signoff/sohag_acu_1g15.limits.toml", "signoff/sohag_acu_common.toml"]
design = "design_1g15.json"

[files]
synth = "build/1g15/synth/sohag_acu.v"
def = "build/1g15/flow/6_final.def"
gds = "build/1g15/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sohag_acu_1g15_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sohag_acu_1g15_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sohag_acu_1g15_mbist.sdc"]
