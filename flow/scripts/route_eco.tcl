# TIMING ECO ON THE ROUTED BLOCK
# Runs before fill, on the routed database, in three rounds on OpenRCX extractions.
# Only new, resized, rewired and moved cells may move, and only the nets on their
# pins are routed again.
#
# The resizer has no estimate of its own here, so a resized cell keeps the extracted
# wire of its nets, but a net that a new buffer creates has no wire at all until it
# is routed. Buffers are therefore resized in the round after the one that added them.
source flow/scripts/hold_cells.tcl
source flow/scripts/drive_procs.tcl
source flow/scripts/macro_diodes.tcl
set ::block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(CMD_SDC_FILE)
set_propagated_clock [all_clocks]

proc extract_and_read {name} {
    set prefix $::env(RESULTS_DIR)/$name
    write_db $prefix.odb
    exec env EXTRACT_DB=$prefix.odb EXTRACT_PREFIX=$prefix \
        openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/scripts/extract_spef.tcl \
        >$::env(LOG_DIR)/$name.log 2>@ stderr
    foreach corner {slow fast} {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
    puts "Timing ECO: $name"
    report_worst_slack -max
    report_worst_slack -min
}

# Master, place and connections of a cell, and its signal nets
proc cell_state {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { lappend pins [[$iterm getMTerm] getName] [$net getName] }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
}
proc signal_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend names [$net getName] }
    }
    return $names
}
proc snapshot {} {
    set cells [dict create]
    foreach inst [$::block getInsts] {
        dict set cells [$inst getName] [list [cell_state $inst] [signal_nets $inst]]
    }
    return $cells
}

# Hold repair gives up on endpoints whose driver it will not split (RSZ-0064), such as
# scan inputs fed straight from a register behind a clock gate. Each endpoint that
# still fails gets a delay cell in front of its pin, where setup has room for it.
proc mend_hold {round} {
    set cell [get_lib_cells sg13g2_dlygate4sd3_1]
    set mended 0
    for {set pass 0} {$pass < 3} {incr pass} {
        set pins {}
        foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
            set pin [[$end vertex] pin]
            if {[get_property $pin slack_max] > 1.5} { lappend pins $pin }
        }
        if {$pins eq {}} { break }
        foreach pin $pins {
            # At the pin itself, since an SRAM's origin can lie hundreds of microns from its pin
            lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco${round}_hold_$mended \
                -net_name eco${round}_hold_net_$mended -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
            incr mended
        }
    }
    puts "Timing ECO: $mended delay cells put in front of hold endpoints"
}

# Liberty's capacitance limit of each cell output pin at the slow corner, in pF, as
# a dict by cell/pin; a pin without a limit of its own takes the library's default
proc output_cap_limits {} {
    set limits [dict create]
    foreach file $::env(SLOW_LIB_FILES) {
        set default 0
        set cell ""
        set pin ""
        set f [open $file]
        while {[gets $f line] >= 0} {
            if {[regexp {^\s*default_max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> default]} { continue }
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
                set pin ""
                continue
            }
            if {[regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> pin]} {
                if {$default > 0} { dict set limits $cell/$pin $default }
                continue
            }
            if {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*([0-9.eE+-]+)} $line -> value]} {
                dict set limits $cell/$pin $value
            }
        }
        close $f
    }
    return $limits
}

# Signal drivers whose net's capacitance at the slow corner exceeds share of their
# limit, as a {name {pin net}} dict
proc near_cap_limit_drivers {share} {
    set limits [output_cap_limits]
    set scene [sta::find_scene slow]
    set drivers [dict create]
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        set key [get_property [get_cells -of_objects $pin] ref_name]/[get_property $pin lib_pin_name]
        if {![dict exists $limits $key]} { continue }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL} || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} { continue }
        if {[$net capacitance $scene max] * 1e12 > $share * [dict get $limits $key]} {
            dict set drivers [get_full_name $pin] [list $pin $net]
        }
    }
    return $drivers
}

# Slew and capacitance misses on routed wires that repair_design leaves, because it
# judges a net by its own estimate of the wire (route-11: an inv_1 on 310 fF of a
# detoured net, a nor2_1 straight into an SRAM data pin at 0.76 ns). Their drivers
# are made stronger, with a buf_4 where one is put in. So are the drivers of nets
# over eco_cap_share of their limit: route-14's ECO saw no miss left, and sign-off's
# own extraction put an inv_1's net at 300.2 fF, over its 300 fF limit.
set ::eco_cap_share 0.90
proc mend_electrical {round} {
    with_output_to_variable report { report_check_types -max_slew -max_capacitance -violators -corner slow }
    set drivers [dict create]
    foreach line [split $report "\n"] {
        if {![string match "*(VIOLATED)*" $line]} { continue }
        set pin [get_pins -quiet [lindex $line 0]]
        if {$pin eq ""} {
            puts "Timing ECO: no cell pin [lindex $line 0], left as it is"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq "" || [[sta::sta_to_db_net $net] getSigType] ne "SIGNAL"} { continue }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            puts "Timing ECO: net [get_full_name $net] has no driving cell pin, left as it is"
            continue
        }
        dict set drivers [get_full_name $driver] [list $driver $net]
    }
    set near [near_cap_limit_drivers $::eco_cap_share]
    puts "Timing ECO: [dict size $near] drivers over $::eco_cap_share of their capacitance limit"
    set drivers [dict merge $drivers $near]

    lassign [strengthen_drivers $drivers sg13g2_buf_4 eco${round}_drive] resized buffered
    puts "Timing ECO: slew and capacitance misses, $resized drivers resized, $buffered buffers at drivers"
}

# Clock pins slower than 170 ps at the slow corner come out over the 150 ps limit at
# the typical one (route-11: 226 ps slow for 154.6 ps typical on a branch net of the
# map update's gated tree). The clock buffer that drives them is resized up.
proc mend_clock_slew {} {
    set nets [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] <= 0.170} { continue }
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set nets [get_full_name $net] $net }
    }
    set resized 0
    dict for {name net} $nets {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { continue }
        set master [[[sta::sta_to_db_pin $driver] getInst] getMaster]
        if {[regexp {^(sg13g2_buf)_(2|4|8)$} [$master getName] -> base size]} {
            replace_cell [get_cells -of_objects $driver] ${base}_[expr {$size * 2}]
            incr resized
        } else {
            puts "Timing ECO: clock net $name is driven by [$master getName], left as it is"
        }
    }
    puts "Timing ECO: [dict size $nets] clock nets with slow clock pins, $resized drivers resized"
}

# Weak drivers on long routed wires in failing setup paths (route-12: an o21ai_1 on
# 93 fF at 1.40 ns, a register output on 305 fF at 0.98 ns). repair_timing cannot
# rebuffer them on extracted wires (RSZ-0075 in every round), and no larger o21ai
# exists. Each output on a path under the setup margin whose slew exceeds
# ::drive_slew is made stronger, with a buf_8 where one is put in
# (drive_procs.tcl). Until the next extraction the driver keeps its whole extracted
# wire and the buffer's net has none, so this runs after the round's setup repair,
# which would otherwise chase a delay that routing removes.
proc mend_setup_drive {round} {
    lassign [strengthen_drivers [slow_setup_drivers $::env(ECO_SETUP_MARGIN) $::drive_slew] sg13g2_buf_8 eco${round}_setup] \
        resized buffered
    puts "Timing ECO: weak drivers in setup paths, $resized resized, $buffered buffers at drivers"
}

# Unchanged cells are held while the changed ones are legalized. Every net on a
# changed, moved or removed cell loses its wires and is routed again.
proc legalize_and_route {before} {
    set changed 0
    set nets [dict create]
    set present [dict create]
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        dict set present $name 1
        set state [cell_state $inst]
        if {[dict exists $before $name]} {
            set old [lindex [dict get $before $name] 0]
            if {[lrange $old 0 2] eq [lrange $state 0 2]} {
                if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
                if {$old eq $state} { continue }
                # A rewired cell keeps its place, and only the nets whose pins changed are routed again
                foreach {first second} [list [lindex $old 3] [lindex $state 3] [lindex $state 3] [lindex $old 3]] {
                    foreach {pin net} $first {
                        if {![dict exists $second $pin] || [dict get $second $pin] ne $net} { dict set nets $net 1 }
                    }
                }
                incr changed
                continue
            }
            foreach net [lindex [dict get $before $name] 1] { dict set nets $net 1 }
        }
        incr changed
        foreach net [signal_nets $inst] { dict set nets $net 1 }
    }
    dict for {name entry} $before {
        if {![dict exists $present $name]} {
            incr changed
            foreach net [lindex $entry 1] { dict set nets $net 1 }
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
    }

    set rerouted 0
    foreach name [dict keys $nets] {
        set net [$::block findNet $name]
        if {$net eq "NULL"} { continue }
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        incr rerouted
    }
    global_route -end_incremental
    puts "Timing ECO: $changed cells added, resized, rewired, moved or removed, $rerouted nets routed again"
    if {$changed == 0} { return }

    set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    # The strict antenna check (check-antenna) reads some gates a little above the
    # ratio that check_antennas computes: in route-24, a gate of
    # u_map_update.queue_word[0][76] at 200.32 on Metal2 and one of _342812_ at 200.05
    # on Metal3, against 200, where check_antennas passed. Nets within 10% of the
    # limit get their diodes too.
    if {[repair_antennas -ratio_margin 10]} { detailed_route {*}$route_args }
    for {set pass 0} {$pass < 3 && [check_antennas]} {incr pass} {
        if {![repair_antennas]} { break }
        detailed_route {*}$route_args
    }
    check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log
}

# ROUND 1
# Slew, capacitance and fanout, then setup and hold
extract_and_read 5_3_eco1
set before [snapshot]
global_route -start_incremental
mend_clock_slew
mend_electrical 1
repair_design_without_diodes repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_iterations 200 -skip_pin_swap
mend_setup_drive 1
with_hold_cells_only repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations 200
with_hold_cells_only mend_hold 1
place_macro_diodes eco1_diode
global_connect
legalize_and_route $before

# ROUNDS 2 AND 3
# The second round repairs slew and capacitance again on the first round's routed
# buffers. Setup is repaired by resizing alone, so that every net it judges keeps an
# extracted wire, and weak drivers left on failing paths get their buffers. The third
# round resizes the second round's buffers the same way.
# No round swaps pins: a swapped pin has no node in its net's extracted wire, and on
# route-11 the swaps of rounds 2 and 3 read +0.004 and +0.050 ns on the azimuth
# divider's remainder[28], which the next extraction put back at -0.23 ns.
foreach round {2 3} {
    extract_and_read 5_3_eco$round
    set before [snapshot]
    global_route -start_incremental
    mend_electrical $round
    if {$round == 2} { repair_design_without_diodes repair_design -slew_margin 10 -cap_margin 10 }
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_iterations 200 -skip_pin_swap \
        -skip_buffering -skip_gate_cloning -skip_buffer_removal
    if {$round == 2} { mend_setup_drive $round }
    with_hold_cells_only repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations 200
    with_hold_cells_only mend_hold $round
    puts "Timing ECO: after round $round"
    report_worst_slack -max
    report_worst_slack -min
    place_macro_diodes eco${round}_diode
    global_connect
    legalize_and_route $before
}
