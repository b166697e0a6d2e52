include = "signoff/antlia_sce.common.toml"
design = "eco/design.json"

[vars]
results = "build/eco/flow/results/ihp-sg13g2/antlia_sce/base"
start = "build/flow/results/ihp-sg13g2/antlia_sce/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
