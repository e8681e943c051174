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

# The kit's extra DRC rules are left out, as a release run of a block over
# 10,000 cells does. The command runs each extra deck flat on one thread: on the
# route-4 GDS the first took 4 h 16 min and the latchup deck had not ended after
# 5 h 25 min, which no single run of the whole flow can wait for. The main, back
# end and well decks still run. The command prints this setting on every run.
[decks]
extra_rules = false

# The standard cells are timed with the kit's own Liberty, the views that the
# flow builds and repairs with (revision 0.1.4). The command's default is the
# flow platform's older copy (revision 0.1.3), which gave 0.14 ns more slack
# on the worst routed path of the eco-1 trial. The SRAMs keep the kit's views.
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"]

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

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.bridge_request", "u_ring_node.collision_toggle", "u_control_registers.bridge_acknowledge", "u_clk_reset_seen.synced"]
reason = "register bridge handshake: request, collision toggle and the ring node's view of rst_n into clk, acknowledge into ring_clk, each through a two-flop sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.bridge_address", "u_ring_node.bridge_write_data", "u_ring_node.bridge_write"]
reason = "held by the ring node from its request until the synchronized acknowledge; the clk side uses them only while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_control_registers.bridge_read_data", "u_control_registers.bridge_status"]
reason = "held by the clk side from its acknowledge until the request falls; the ring node captures them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.stage1", "u_clk_reset.stage2", "u_clk_reset_to_ring.stage1", "u_clk_reset_to_ring.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset_sync in each domain; the ring_clk copy's output, asynchronous at assertion, reaches logic only through the sync_bit u_clk_reset_seen on ring_clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage1", "u_ring_reset.stage2", "u_ring_reset_to_clk.stage1", "u_ring_reset_to_clk.stage2"]
modes = ["func"]
reason = "asynchronous assertion, release through a reset_sync in each domain; the clk copy's output, asynchronous at assertion, reaches logic only through the sync_bit u_ring_reset_seen on clk"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["plot_data[125]", "plot_data[126]", "plot_data[127]"]
reason = "reserved bits of the plot record, zero by definition"
