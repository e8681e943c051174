# TIMING ECO ON THE ROUTED BLOCK
# Runs before fill, on the routed database. Hold is repaired after the tree with
# placement parasitics only, so the misses that routing leaves, and the setup misses
# at the slow corner, are repaired here on an OpenRCX extraction. Only new, resized
# and moved cells may move, and only the nets on their pins are routed again.
source flow/scripts/hold_cells.tcl
set prefix $::env(RESULTS_DIR)/5_2_route
exec env EXTRACT_DB=$prefix.odb EXTRACT_PREFIX=$prefix \
    openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/scripts/extract_spef.tcl \
    >$::env(LOG_DIR)/5_3_extract.log 2>@ stderr
foreach corner {slow fast} {
    read_spef -corner $corner ${prefix}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(CMD_SDC_FILE)
set_propagated_clock [all_clocks]
puts "Timing ECO: before"
report_worst_slack -max
report_worst_slack -min

# Cells, their places and their signal nets before the repair. Hold repair legalizes
# on its own, so a cell may also move without a change of master.
proc cell_state {inst} {
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc signal_nets {inst} {
    set names {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { lappend names [$net getName] }
    }
    return $names
}
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [cell_state $inst] [signal_nets $inst]]
}

# REPAIR
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 10 -max_iterations 200
with_hold_cells_only repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_iterations 200

# Hold repair gives up on endpoints whose driver it will not split (RSZ-0064), such as
# scan inputs fed straight from a register behind a clock gate. Each endpoint that
# still fails gets a delay cell in front of its pin, where setup has room for it.
proc mend_hold {} {
    set cell [get_lib_cells sg13g2_dlygate4sd3_1]
    set mended 0
    for {set round 0} {$round < 3} {incr round} {
        set pins {}
        foreach end [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1] {
            set pin [[$end vertex] pin]
            if {[get_property $pin slack_max] > 1.5} { lappend pins $pin }
        }
        if {$pins eq {}} { break }
        foreach pin $pins {
            set location [[[sta::sta_to_db_pin $pin] getInst] getLocation]
            insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$mended \
                -net_name eco_hold_net_$mended \
                -location [list [ord::dbu_to_microns [lindex $location 0]] [ord::dbu_to_microns [lindex $location 1]]]
            incr mended
        }
    }
    puts "Timing ECO: $mended delay cells put in front of hold endpoints"
}
with_hold_cells_only mend_hold
puts "Timing ECO: after"
report_worst_slack -max
report_worst_slack -min

# LEGALIZATION
# Unchanged cells are held while the new, resized and moved ones are legalized
set changed 0
set nets [dict create]
set present [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [cell_state $inst]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus FIRM }
        continue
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
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}

# ROUTING
# Every net on a changed, moved or removed cell loses its wires and is routed again
set rerouted 0
foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { continue }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}
global_route -end_incremental
puts "Timing ECO: $changed cells added, resized, moved or removed, $rerouted nets routed again"

if {$changed > 0} {
    set route_args [list -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1]
    detailed_route {*}$route_args
    if {[repair_antennas]} {
        detailed_route {*}$route_args
    }
    check_antennas
}
