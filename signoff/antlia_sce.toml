include = ["signoff/antlia_sce.limits.toml", "signoff/antlia_sce.common.toml"]
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
results = "build/antenna/flow/results/ihp-sg13g2/antlia_sce/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# release 1.0's antenna repair on the flow's routed layout (eco/antenna.mk)
[frozen]
start = "build/flow/results/ihp-sg13g2/antlia_sce/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "the antenna repair adds diodes and buffers to the flow's routed layout and moves no cell"

# size of the change, counted as the sign-off counts it, without diodes: 104 buffers that split the nets that the
# 1,230 diodes at the SRAM pins take over the kit's fanout limit of 8 (the diode pass on the flow's database, before
# routing), and buffers of the slew and load repair; the nets of the diodes and the buffers are routed again
[[goal]]
figure = "cells_added"
max = 120

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1400
