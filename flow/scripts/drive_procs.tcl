# STRONGER DRIVERS ON FAILING SETUP PATHS
# Shared by the setup repairs after placement, after the tree and after global route
# (post_detail_place.tcl, post_cts.tcl, pre_global_route.tcl) and by the timing ECO
# (route_eco.tcl). The repairs before routing run without buffering, and sizing
# alone leaves a small gate on a long wire as it is: on route-14's global routes a
# nor4_2 drove 120 fF at 1.60 ns slew and a nand2_2 253 fF at 1.23 ns on the two
# worst paths, and no larger nor4 or nand2 exists.

# Slew above which a driver on a failing setup path is made stronger, in ns, at the
# slow corner. Gates on short wires stay under 0.3 ns there.
set ::drive_slew 0.45

# Steep drivers: a driver with a slew over ::steep_slew on a path under ::steep_margin
# is made stronger too, at every stage, whatever the stage's aim. Such a driver loses
# most when the routed wire differs from the estimate. In route-17 the one routed
# miss before the ECO (range_operand_b[11] of u_feature_store, -0.037 ns) stood behind
# a sdfrbpq_1 at 1.61 ns and an inv_1 at 1.47 ns of slew on a path that global route
# read at +0.529 ns, above the aim of every stage, so the step above never saw it.
# On route-17's global route 28 drivers had more than 1.0 ns of slew on paths under
# 1.0 ns.
set ::steep_slew 1.0
set ::steep_margin 1.0

# Each driver of a {name {pin net}} dict is made stronger: an inverter or buffer is
# resized four times up (at most to size 16, which is left as it is), and any other
# driver gets a buffer at its pin that takes over every load. Returns the counts.
# The buffers go in before any resize, because insert_buffer stops with EST-0104
# (inconsistent parasitics state) once replace_cell has run under the same estimate.
proc strengthen_drivers {drivers buffer prefix} {
    set resized 0
    set buffered 0
    set resizes {}
    dict for {name entry} $drivers {
        lassign $entry driver net
        set iterm [sta::sta_to_db_pin $driver]
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(inv|buf)_16$} $master]} {
            puts "Drivers: $name is a $master already, left as it is"
            continue
        }
        if {[regexp {^(sg13g2_(inv|buf))_(1|2|4|8)$} $master -> base kind size]} {
            lappend resizes $driver ${base}_[expr {min($size * 4, 16)}]
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -net $net -buffer_cell $buffer -buffer_name ${prefix}_$buffered \
            -net_name ${prefix}_net_$buffered -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr buffered
    }
    foreach {driver cell} $resizes {
        replace_cell [get_cells -of_objects $driver] $cell
        incr resized
    }
    return [list $resized $buffered]
}

# Every cell output on a path whose setup slack is under margin (ns), with a slew
# over slew (ns), as a {name {pin net}} dict for strengthen_drivers.
# Up to eight paths are read at each endpoint. In route-22 the worst routed paths
# to the label table's run_stop and follow_b_group flops went through a nor4_2 on
# 245 um, mostly Metal5, and a nand4_1 on 130 um, which cost 1.46 ns routed, but at
# global route other paths to those endpoints were worse, so the one path read at
# each endpoint never reached those gates.
proc slow_setup_drivers {margin slew} {
    set drivers [dict create]
    foreach end [find_timing_paths -path_delay max -slack_max $margin \
                     -group_path_count 8000 -endpoint_path_count 8 -unique_paths_to_endpoint] {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} { continue }
            if {[get_property $pin slew_max] <= $slew} { continue }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} { continue }
            dict set drivers [get_full_name $pin] [list $pin $net]
        }
    }
    return $drivers
}

# Stronger drivers on the paths under margin and the steep drivers, with a buf_8 where
# one is put in; stage names the new buffers and the report line
proc mend_setup_drive_at {stage margin} {
    set steep [slow_setup_drivers $::steep_margin $::steep_slew]
    set drivers [dict merge [slow_setup_drivers $margin $::drive_slew] $steep]
    lassign [strengthen_drivers $drivers sg13g2_buf_8 ${stage}_drive] resized buffered
    puts "Drivers: $stage, weak drivers in setup paths under $margin ns and [dict size $steep] over\
        $::steep_slew ns of slew under $::steep_margin ns, $resized resized, $buffered buffers at drivers"
}
