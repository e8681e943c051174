include = "signoff/cmd.limits.toml"
design = "design.json"
patience = 3

# The flow variant whose results are judged (signoff run -D variant=NAME)
[vars]
variant = "base"

[files]
synth = "build/flow/results/ihp-sg13g2/cmd/$variant/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/cmd/$variant/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/cmd/$variant/6_final.gds"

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

# PORT BUDGETS OUTSIDE THE FUNCTIONAL MODE
# In shift mode the functional ports keep their functional budgets, and the
# scan ports get 40% of the 40 ns shift period each way.
[[timing.port]]
name = ["smp_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["mrd_*", "mwr_*"]
modes = ["shift"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["plot_*"]
modes = ["shift"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# Scan ports are idle in functional use and get 40% of the clk period.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.48]
output_ns = [0.0, 3.48]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
