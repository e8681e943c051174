# Metal2 and Metal3 hold the cell pins and most short nets. Leaving the global router
# fewer of their tracks moves long nets up to Metal4 and Metal5, which carried 16% and
# 23% of their tracks at the first global route, and eases detailed routing below.
# With 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, place-3 overflowed by 19 on
# Metal3 to Metal5, where the horizontal layers had run short.
# The two run lists face each other across a 104 um channel, and every pin of both
# leaves it through its west mouth. With 0.35 on Metal3 and 0.2 above, route-8
# overflowed by 48 there, mostly horizontally, and 100 rip-up iterations did not
# clear it. 0.25 on Metal3 and 0.15 above routed its tree database without overflow,
# but overflowed by 41 at the same mouth in route-10, so the channel is now 160 um
# (macro_place.tcl).
# With the walker's spill marks (1a3b2cb) the first global route overflowed by 17,
# 12 of it on Metal3, at the west mouth of the channel between u_run_list1 and
# u_feature2 (x 2,448 to 2,477 um, y 1,274 to 1,418 um), and 30 rip-up iterations
# did not clear it. On the same tree database 0.20 on Metal3 left 4 and 0.15 left
# none, with Metal3 at 56% and Metal5 at 12% of their tracks.
source flow/scripts/grt_layers.tcl

# Repair after global route works on every failing endpoint, aims at
# the stage margin of +0.20 ns and stops after 400 iterations, as after the tree
# (post_cts.tcl), and without buffering, as after placement (post_detail_place.tcl).
# The stock step passes no limit, so its helper is wrapped here.
# Hold is repaired after this step (post_global_route.tcl).
# On the worst tenth of them alone, route-14 ended at -0.21 ns in the margin check;
# on all of them trial r ended at -0.14 ns, with 66 s of repair.
# Repair aims 0.05 ns above the stage margin: in route-15 it ended at +0.199 ns, and
# the legalization, hold cells and incremental routes after it left +0.172 ns.
set ::env(TNS_END_PERCENT) 100
set ::env(MATCH_CELL_FOOTPRINT) 0
set ::env(SETUP_SLACK_MARGIN) 0.25
# The driver step of placement comes first (drive_procs.tcl); the incremental
# global route that follows the repair routes its buffers. It works on paths under
# 0.45 ns, the stage margin plus the 0.25 ns that a routed slack may differ from this
# estimate, so that a path that meets the stage margin here and fails routed is seen.
# In route-21 the worst routed endpoints (mq_fresh_b at -0.252 ns, scan_used[0] at
# -0.098 ns) read +0.28 and +0.42 ns here, behind chains of buf_1 at 0.4 to 0.9 ns of
# slew on the label lookups' selects, which the routed wires slowed by 0.5 ns.
# Repair judges short nets on their Steiner trees (grt_estimate.tcl).
source flow/scripts/drive_procs.tcl
source flow/scripts/grt_estimate.tcl
if {[info commands ::repair_timing_stock] eq ""} {
    rename ::repair_timing_helper ::repair_timing_stock
    proc ::repair_timing_helper {args} {
        estimate_global_route_parasitics
        mend_setup_drive_at grt 0.45
        ::repair_timing_stock {*}$args -setup -max_iterations 400 -skip_buffering
    }
}
