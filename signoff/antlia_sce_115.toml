# the 115 MHz grade of release 1.1, a drop-in for the 103 MHz macro
include = ["signoff/antlia_sce_115.limits.toml", "signoff/antlia_sce.common.toml", "signoff/kit_liberty.toml"]
design = "grade115/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func_115.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
results = "build/g115/flow/results/ihp-sg13g2/antlia_sce/base"
start = "build/eco/flow/results/ihp-sg13g2/antlia_sce/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The grade drops into the 103 MHz macro's place: its ports, pins, pin order and outline are release 1.1's.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the chip swaps the 103 MHz macro's abstract for the grade's without moving anything"
