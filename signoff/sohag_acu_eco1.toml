include = ["signoff/sohag_acu_eco1.limits.toml", "signoff/sohag_acu_common.toml"]
design = "eco/design_eco1.json"

[files]
synth = "build/eco/synth/sohag_acu.v"
def = "build/eco/flow/6_final.def"
gds = "build/eco/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sohag_acu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sohag_acu_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sohag_acu_mbist.sdc"]

# ECO
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["remap12153"]
reason = "a gate that drove a read data register's D pin, exchanged for a gate of the same function with one more input for the new read bit"

# ECO TARGETS
# The estimate is 22 cells, two scan flops and 20 gates, counted from the patched RTL.
[[goal]]
figure = "cells_added"
max = 44

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
