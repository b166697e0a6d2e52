include = "signoff/antlia_sce.common.toml"
design = "$design"

[vars]
# -D design=eco/frozen_rtl.json runs the patched bench on the frozen RTL
design = "eco/design.json"
results = "build/eco/flow/results/ihp-sg13g2/antlia_sce/base"
start = "build/flow/results/ihp-sg13g2/antlia_sce/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_35298_", "_35297_", "_35295_", "_35294_", "_35293_", "_35290_"]
reason = "the gates of the 1.0 window-swap enable, which the patch replaces and removes"
