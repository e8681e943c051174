kind = "block"
kit = "ihp-sg13g2"
# Planned size: twice the 98,000 cells that synthesis of the full design gives
# (run route-5), since synthesis settings alone move the count by half
cells = 196000

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.70
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["clk", "ring_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["mrd_*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["mwr_*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["plot_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["ring_in*", "ring_out*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[limits]
ir_drop_pct = 2

[[goal]]
figure = "bench_sweep_cycles"
max = 4096

[[goal]]
figure = "bench_map_latency_cycles"
max = 15

# OUTLINE
# Frozen at RTL freeze: 1.255 mm2 of SRAMs and 1.948 mm2 of routed standard cells
# (run route-5) at 52% utilization give a core of 6.16 mm2, 3,236 x 1,904 um at 1.7:1,
# and a die of about 6.24 mm2 with the core margin
[[goal]]
figure = "die_area_um2"
min = 6160000
max = 6320000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.68
max = 1.72
