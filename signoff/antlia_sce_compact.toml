# the compact derivative of release 1.1 at 103 MHz, for a die slot of the same width and a lower height
include = ["signoff/antlia_sce_compact.limits.toml", "signoff/antlia_sce.common.toml", "signoff/kit_liberty.toml"]
design = "compact/design.json"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[vars]
results = "build/compact/flow/results/ihp-sg13g2/antlia_sce/base"
start = "build/eco/flow/results/ihp-sg13g2/antlia_sce/base"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# The chip connects the derivative as it connects release 1.1: the same ports, and the same pin order along each edge.
# The outline and the west and east pins' positions are the derivative's own.
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pin_order"]
reason = "the derivative keeps release 1.1's ports and the order of its pins along each edge, in a lower die"
