# Port budgets count from the built tree's mean arrival, so the SDC is read again now
set ::clock_tree_built 1
read_sdc $::env(CMD_SDC_FILE)
estimate_parasitics -placement
source flow/scripts/sram_clock_skew.tcl

# SETUP
# Repair stops after 400 iterations. On the block after the tree (place-3, 845 failing
# endpoints) it took WNS from -3.45 to -0.84 ns and TNS from -264 to -39 ns in the first
# 300, and then ran for more than 50 minutes, at about one ns of TNS in 20 iterations,
# while the worst path, which sizing cannot fix, stayed where it was.
# Sizing may change a cell's footprint, as after placement, and repair aims at the
# stage margin of +0.35 ns.
set ::env(TNS_END_PERCENT) 10
set ::env(MATCH_CELL_FOOTPRINT) 0
repair_timing_helper -setup -setup_margin 0.35 -max_iterations 400

# HOLD
# Hold repair may only insert the platform's hold cells. The delay cells are
# released for this step, and every other buffer is held back.
set hold_cells [get_lib_cells $::env(HOLD_BUF_CELLS)]
set held_back {}
foreach cell [get_lib_cells {sg13g2_buf_* sg13g2_dlygate*}] {
    if {[get_name $cell] ni $::env(HOLD_BUF_CELLS)} { lappend held_back $cell }
}
unset_dont_use $hold_cells
set_dont_use $held_back
repair_timing_helper -hold
unset_dont_use $held_back
set_dont_use [get_lib_cells $::env(DONT_USE_CELLS)]

detailed_placement
check_placement -verbose
