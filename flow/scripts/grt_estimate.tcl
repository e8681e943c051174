# Global-route parasitics with short nets estimated on their Steiner trees.
#
# The global-route estimate joins every pin to the centre of its routing cell, so a
# net inside one or two cells carries about twice its routed wire: route-15's nets
# under 10 um of routed length read 2.07 times their extracted capacitance and those
# of 10 to 25 um 1.31 times, while the placement (Steiner) estimate read 0.95 and
# 0.86 and the global route 1.02 and 0.97 over 50 um (runs/corr-3.rst). Each signal
# net whose pins span less than ::grt_short_net_um of half-perimeter is therefore
# estimated again from its Steiner tree, and every other net keeps its global route.
# On route-15's global-routed database the 100 worst endpoints then came within
# 0.233 ns of routed slack (median 0.054 ns), against 0.783 ns (0.145 ns) before.
#
# Repair keeps re-estimating the nets that it changes from their global routes, so
# its own view of a changed short net stays the stock one, which is pessimistic.

if {![info exists ::grt_short_net_um]} { set ::grt_short_net_um 30.0 }

# The Steiner estimate still reads short nets low: on route-23's databases the
# median of its capacitance over the extracted one was 0.907 under 10 um of
# half-perimeter and 0.843 from 10 to 30 um, in one net of twenty. Their wire
# capacitance is therefore raised by this factor.
if {![info exists ::grt_short_net_cap_scale]} { set ::grt_short_net_cap_scale 1.14 }

# Nets with an antenna diode are estimated on their Steiner trees too, whatever
# their span. A diode stands beside the pin that it protects, often in the same
# routing cell, so the global-route estimate counts the wire to the cell centre
# twice for each. On route-24's databases the bit-mask chain of u_feature1, whose
# nets carry four diodes each, read 0.75 ns slower at global route than routed,
# and 0.40 ns slower with this rule.

proc net_has_master {net master} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getInst] getMaster] eq $master} { return 1 }
    }
    return 0
}

proc estimate_global_route_parasitics {} {
    estimate_parasitics -global_routing
    set block [ord::get_db_block]
    set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
    set limit [expr {round($::grt_short_net_um * [$block getDbUnitsPerMicron])}]
    set count 0
    set missed 0
    set scene [sta::cmd_scene]
    set resistance [est::wire_signal_resistance $scene]
    set capacitance [est::wire_signal_capacitance $scene]
    est::set_h_wire_signal_rc_cmd $scene $resistance [expr {$capacitance * $::grt_short_net_cap_scale}]
    est::set_v_wire_signal_rc_cmd $scene $resistance [expr {$capacitance * $::grt_short_net_cap_scale}]
    est::set_parasitics_src placement
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] >= $limit && ![net_has_master $net $diode_master]} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} { incr missed; continue }
        est::estimate_parasitic_net $sta_net
        incr count
    }
    est::set_parasitics_src global_routing
    est::set_h_wire_signal_rc_cmd $scene $resistance $capacitance
    est::set_v_wire_signal_rc_cmd $scene $resistance $capacitance
    # The delay calculator keeps its results until told that the parasitics changed
    sta::delays_invalid
    puts "global-route parasitics: $count signal nets under $::grt_short_net_um um or with a diode estimated on their Steiner trees"
    if {$missed} { error "global-route parasitics: $missed short nets not found in the timing graph" }
    return $count
}
