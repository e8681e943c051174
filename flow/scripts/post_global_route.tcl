# HOLD
# The tree's repair sees leaf nets at their placement estimate. Global routes of
# leaf nets that reach round an SRAM run up to 0.6 ns slower at the fast corner,
# and scan inputs below them missed hold by 0.41 ns (cts-2), so hold is repaired
# again here with the hold cells alone. On cts-2 this took 43 s and 222 buffers.
# Setup is kept above +0.22 ns, for the +0.20 ns stage margin and the legalization
# after it; without the option repair may spend setup down to zero.
source flow/scripts/hold_cells.tcl
source flow/scripts/grt_estimate.tcl
estimate_global_route_parasitics
global_route -start_incremental
#
# SRAM inputs are repaired to GRT_SRAM_HOLD_MARGIN. Their global routes carry the
# estimate's excess wire, and the SRAM's hold time rises as the input slew sharpens
# once routed: in route-16, A_DIN[52] of u_run_list0 read +0.081 ns here and
# -0.017 ns routed, with 45 fF on its register's output net against 26 fF routed.
# For the repair only, the SRAMs' clock pins carry a hold uncertainty larger by the
# difference of the two margins; a pin's uncertainty replaces its clock's.
source flow/scripts/sram_hold.tcl
with_sram_hold_margin [expr {$::env(GRT_SRAM_HOLD_MARGIN) - $::env(GRT_HOLD_MARGIN)}] \
    with_hold_cells_only repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN) -setup_margin 0.22
# Diodes at the SRAMs' inputs and behind their outputs (macro_diodes.tcl), after the
# hold cells, which stand in front of SRAM inputs, and after the stage's
# repair_design. That counts a diode as fanout, and sign-off does not: the nets of
# the SRAMs' bit masks, eight pins to a buffer, would reach the limit with their
# diodes and be split into longer buffer chains. The incremental route below
# routes them, and setup is repaired on them at the start of detailed routing
# (pre_detail_route.tcl).
source flow/scripts/macro_diodes.tcl
place_macro_diodes grt_diode
global_connect
detailed_placement
# In a route stage run at 1217d21 on route-22's tree database, this incremental
# route stopped with GRT-0116 (congestion) after 814 hold cells had gone in, and the
# run ended there. If it stops so again, every net is routed again, with the rip-up
# iterations that the incremental route does not have, and the run stops only if
# that route overflows too.
if {[catch {global_route -end_incremental \
                -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold.rpt} message]} {
    puts "Incremental global route after hold repair: $message"
    puts "Global route of every net again"
    global_route -congestion_iterations 100 -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_full.rpt
}

# Antennas are repaired again with 30% of margin on the ratio, because the global route's
# estimate runs short of the detailed wires. On the place-2 database detailed routing
# found 93 antenna violations after this step had cleared every one, and the repairs
# after detailed routing took four reroutes of about 25 minutes each.
repair_antennas -ratio_margin 30 -iterations 5
check_antennas
