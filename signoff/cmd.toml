include = "signoff/cmd.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/results/ihp-sg13g2/cmd/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cmd/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cmd/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/constraints/cmd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/cmd_shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
