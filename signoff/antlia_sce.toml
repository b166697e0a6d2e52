include = "signoff/antlia_sce.limits.toml"
design = "design.json"

# a full-size flat block takes several times the default tool time
patience = 4

[files]
synth = "build/flow/results/ihp-sg13g2/antlia_sce/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/antlia_sce/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/antlia_sce/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after floorplanning; scan_out is tied low in the RTL"
