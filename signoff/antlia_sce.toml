include = "signoff/antlia_sce.common.toml"
design = "design.json"

[vars]
results = "build/flow/results/ihp-sg13g2/antlia_sce/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"
