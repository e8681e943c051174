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

# Each driver of a {name {pin net}} dict is made stronger: an inverter or buffer is
# resized four times up (at most to size 16, which is left as it is), and any other
# driver gets a buffer at its pin that takes over every load. Returns the counts.
proc strengthen_drivers {drivers buffer prefix} {
    set resized 0
    set buffered 0
    dict for {name entry} $drivers {
        lassign $entry driver net
        set iterm [sta::sta_to_db_pin $driver]
        set master [[[$iterm getInst] getMaster] getName]
        if {[regexp {^sg13g2_(inv|buf)_16$} $master]} {
            puts "Drivers: $name is a $master already, left as it is"
            continue
        }
        if {[regexp {^(sg13g2_(inv|buf))_(1|2|4|8)$} $master -> base kind size]} {
            replace_cell [get_cells -of_objects $driver] ${base}_[expr {min($size * 4, 16)}]
            incr resized
            continue
        }
        lassign [$iterm getAvgXY] found x y
        insert_buffer -net $net -buffer_cell $buffer -buffer_name ${prefix}_$buffered \
            -net_name ${prefix}_net_$buffered -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
        incr buffered
    }
    return [list $resized $buffered]
}

# Every cell output on a path whose setup slack is under margin (ns), with a slew
# over ::drive_slew, as a {name {pin net}} dict for strengthen_drivers
proc slow_setup_drivers {margin} {
    set drivers [dict create]
    foreach end [find_timing_paths -path_delay max -slack_max $margin \
                     -group_path_count 1000 -endpoint_path_count 1] {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "output" || [get_property $pin is_hierarchical]} { continue }
            if {[get_property $pin slew_max] <= $::drive_slew} { continue }
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} { continue }
            dict set drivers [get_full_name $pin] [list $pin $net]
        }
    }
    return $drivers
}

# Stronger drivers on the paths under margin, with a buf_8 where one is put in; stage
# names the new buffers and the report line
proc mend_setup_drive_at {stage margin} {
    lassign [strengthen_drivers [slow_setup_drivers $margin] sg13g2_buf_8 ${stage}_drive] resized buffered
    puts "Drivers: $stage, weak drivers in setup paths under $margin ns, $resized resized, $buffered buffers at drivers"
}
