# VIA CUT SPACING
# The router keeps cuts of Via1 to Via4 0.23 um apart, 10 nm over the kit's minimum.
# The layout extraction of sign-off reads these layers by growing each cut and
# closing gaps, and joins two cuts in line at exactly 0.22 um into one contact. In
# route-21 the router put the Via1 accesses of a nor3_1's B and C inputs, two nets,
# at that distance, and lvs reported them as one net, while DRC and the router's
# own check passed. The rule goes into the database, so the ECO's reroutes keep it.
set cut_spacing [ord::microns_to_dbu 0.23]
set minimum [ord::microns_to_dbu 0.22]
foreach name {Via1 Via2 Via3 Via4} {
    set layer [[ord::get_db_tech] findLayer $name]
    set raised 0
    foreach rule [$layer getV54SpacingRules] {
        if {[$rule getSpacing] == $minimum} {
            $rule setSpacing $cut_spacing
            incr raised
        }
    }
    if {$raised != 1 || [$layer getSpacing] != $minimum} {
        utl::error FLW 1 "$name: expected one cut spacing rule at 0.22 um, found $raised"
    }
    $layer setSpacing $cut_spacing
}
puts "Cut spacing: Via1 to Via4 at [ord::dbu_to_microns $cut_spacing] um"

# SETUP WITH THE SRAM DIODES
# The diodes of global route (post_global_route.tcl) load the buffer chains of the
# SRAMs' bit masks, eight to a buffer: on the global route of 92a0556, u_feature1's
# A_BM[53] to A_BM[60] read -0.474 ns behind 13 buf_1, and resizing on that
# database took the block to +0.254 ns. Resizing in the session that put the diodes
# in stops with EST-0104 (inconsistent parasitics state), so it is done here, on
# the loaded database, before detailed routing: setup by resizing alone, then
# legalization and an incremental global route of the moved cells' nets. The
# margin is 0.45 ns because the label table's endpoints read up to 0.38 ns worse
# routed than at global route in route-24 (run_stop[2][12] +0.326 ns against
# -0.055 ns), so a routed margin of 0 needs that much here. On route-24's
# database this upsized 107 cells in 260 s and took the worst endpoint from
# -0.126 to +0.40 ns (hold +0.07 ns). The result is written as 5_1_grt_sized.odb,
# the global-routed database that the router starts from, which check-margins and
# check-rc read as the global route stage.
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source flow/scripts/grt_layers.tcl
source flow/scripts/grt_estimate.tcl
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(CMD_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_global_route_parasitics
report_worst_slack -max
repair_timing -setup -setup_margin 0.45 -max_iterations 400 -skip_buffering -skip_buffer_removal \
    -skip_gate_cloning -skip_pin_swap
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_global_route_parasitics
report_worst_slack -max
report_worst_slack -min
write_db $::env(RESULTS_DIR)/5_1_grt_sized.odb

