include = ["signoff/sohag_acu.limits.toml", "signoff/sohag_acu_common.toml"]
design = "eco/design_eco2.json"

[files]
synth = "build/eco2/synth/sohag_acu.v"
def = "build/eco2/flow/6_final.def"
gds = "build/eco2/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/eco2/sohag_acu_eco2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eco2/sohag_acu_eco2_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/eco2/sohag_acu_eco2_mbist.sdc"]

# ECO
[frozen]
start = "build/eco/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO TARGETS
# The estimate is 5 cells: three gates for the new address decode of the MBIST done pulse, and a
# driver for each polarity of the BIST select loads that miss setup once the select is timed.
# Resizing is limited to base cells on the select register's paths.
[[goal]]
figure = "cells_added"
max = 10

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 10

[[goal]]
figure = "nets_rerouted"
