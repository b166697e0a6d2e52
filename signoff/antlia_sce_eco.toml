include = ["signoff/antlia_sce.limits.toml", "signoff/antlia_sce.common.toml", "signoff/kit_liberty.toml"]
design = "$design"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
# -D design=eco/frozen_rtl.json runs the patched bench on the frozen RTL
design = "eco/design.json"
results = "build/eco/flow/results/ihp-sg13g2/antlia_sce/base"
start = "build/antenna/flow/results/ihp-sg13g2/antlia_sce/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_35298_", "_35297_", "_35295_", "_35294_", "_35293_", "_35290_"]
reason = "the gates of the 1.0 window-swap enable, which the patch replaces and removes"

# size of the change, from the patch (10 cells in, 6 out) and the hold repair (154 fast-corner endpoints under its
# 0.1 ns margin, about 90 delay cells), with buffers and antenna diodes of the repair
[[goal]]
figure = "cells_added"
max = 110

[[goal]]
figure = "cells_removed"
max = 6

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 300
