include = ["signoff/antlia_sce.limits.toml", "signoff/antlia_sce.common.toml", "signoff/kit_liberty.toml"]
design = "eco/reset_design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
results = "build/reset/flow/results/ihp-sg13g2/antlia_sce/base"
start = "build/eco/flow/results/ihp-sg13g2/antlia_sce/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["place10357", "place10358", "_49859_", "_49858_", "place10363", "wire12524", "place10364", "_49855_", "_49854_", "place10194", "_49827_", "place10196", "_49823_", "_49822_", "_49821_"]
reason = "the SRAM enable gates and their buffers, which the patch replaces and removes"

# size of the change, from the patch (13 cells in, 15 out) and the repair of slew, load and hold, with antenna diodes
[[goal]]
figure = "cells_added"
max = 45

[[goal]]
figure = "cells_removed"
max = 15

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
