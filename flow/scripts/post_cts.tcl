# Port budgets count from the built tree's mean arrival, so the SDC is read again now
set ::clock_tree_built 1
read_sdc $::env(CMD_SDC_FILE)
estimate_parasitics -placement

# SETUP
# Repair works on the worst tenth of the failing endpoints. Over all of them it ran for
# more than 50 minutes on the block (place-3 after the tree, 845 endpoints) while the
# worst path, which sizing cannot fix, stayed at -0.84 ns.
set ::env(TNS_END_PERCENT) 10
repair_timing_helper -setup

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
