# Port budgets count from the built tree's mean arrival, so the SDC is read again now
set ::clock_tree_built 1
read_sdc $::env(CMD_SDC_FILE)
estimate_parasitics -placement
source flow/scripts/clock_balance.tcl

# CLOCK FANOUT
source flow/scripts/clock_fanout.tcl
split_clock_fanout 8 cts
buffer_branch_sinks sg13g2_buf_8 cts
# The twins' and leaf buffers' nets are made in the database, which the estimate does not follow
estimate_parasitics -placement

# SETUP
# Repair stops after 400 iterations. On the block after the tree (place-3, 845 failing
# endpoints) it took WNS from -3.45 to -0.84 ns and TNS from -264 to -39 ns in the first
# 300, and then ran for more than 50 minutes, at about one ns of TNS in 20 iterations,
# while the worst path, which sizing cannot fix, stayed where it was.
# Sizing may change a cell's footprint, as after placement, and repair aims at the
# stage margin of +0.35 ns.
# Every failing endpoint is repaired, as after placement. The margin check read
# +0.13 ns on route-14's tree, repaired on the worst tenth, and +0.22 ns on trial r's,
# repaired on all of them in 29 s.
set ::env(TNS_END_PERCENT) 100
set ::env(MATCH_CELL_FOOTPRINT) 0
# Without buffering, as after placement (post_detail_place.tcl), after the same
# driver step. Repair aims 0.05 ns above the stage margin, for the hold cells and the
# legalization below.
source flow/scripts/drive_procs.tcl
mend_setup_drive_at cts 0.40
repair_timing_helper -setup -setup_margin 0.40 -max_iterations 400 -skip_buffering

# HOLD
# Hold repair keeps setup above its own setup margin, which the platform leaves at 0.
# In route-15 it put a 0.63 ns delay cell at the mrd_data[4] port, on the setup path
# to close_position[8] too, and took that endpoint from +0.37 to +0.30 ns against the
# stage margin of +0.35 ns. Held to +0.38 ns, it puts the delay nearer the hold endpoint.
source flow/scripts/hold_cells.tcl
with_hold_cells_only repair_timing_helper -hold -setup_margin 0.38
detailed_placement

# A second round of both repairs on the legalized cells. On route-20's tree the
# first round ended setup at +0.415 ns, and after its hold cells and legalizing
# the label table's find_merged read +0.26 ns, while hold repair had left the scan
# input of the update engine's mean_base[16] at -0.494 ns, behind 0.81 ns of clock
# skew on a one-flop scan hop. The second round on that saved database took setup
# to +0.38 ns and hold to +0.05 ns with 20 hold cells.
estimate_parasitics -placement
mend_setup_drive_at cts 0.40
repair_timing_helper -setup -setup_margin 0.40 -max_iterations 400 -skip_buffering
with_hold_cells_only repair_timing_helper -hold -setup_margin 0.38
detailed_placement
check_placement -verbose
