source [file join [file dirname [info script]] check_inputs.tcl]

# Required setup slack at the slow corner, in ns, for each stage
array set setup_margin {place 0.60 cts 0.35 grt 0.20 route 0.0}

set db_file [need_file [setting MARGIN_DB] database]
set stage [setting MARGIN_STAGE]
if {![info exists setup_margin($stage)]} {
    fail "input: stage '$stage' is none of [lsort [array names setup_margin]]"
}
set required [setting MARGIN_SETUP $setup_margin($stage)]
if {![string is double -strict $required]} { fail "input: setup margin '$required' is not a number" }
set platform [setting PLATFORM_DIR build/platform/ihp-sg13g2]
set sdc_file [need_file [setting MARGIN_SDC flow/constraints/cmd_flow.sdc] SDC]
set rc_file [need_file [setting RC_FILE $platform/setRC.tcl] "RC file"]
set out_dir [setting MARGIN_OUT build/h_rc]
file mkdir $out_dir

if {[catch {
    # CORNERS
    define_corners slow fast
    set views {slow *slow_1p08V_125C.lib fast {*fast_1p32V_m40C.lib *fast_1p32V_m55C.lib}}
    foreach {corner patterns} $views {
        set files {}
        foreach pattern $patterns { lappend files {*}[glob -nocomplain $platform/lib/$pattern] }
        # One standard cell library and three SRAM views per corner
        if {[llength $files] != 4} { fail "input: [llength $files] $corner Liberty files in $platform/lib, 4 expected" }
        foreach file [lsort $files] { read_liberty -corner $corner $file }
    }

    read_db $db_file
    if {[[ord::get_db_block] getInsts] eq ""} { fail "input: $db_file holds no instances" }
    source $rc_file

    # CONSTRAINTS AND PARASITICS
    # After the tree the SDC is read with the tree built, as the flow does, so port
    # budgets follow the measured clock arrival. Clocks are propagated before the
    # estimate, since the placement estimate gives ideal clock nets no wire, and the
    # SDC is read once more after it, so that the budgets count that wire too.
    if {$stage eq "place"} {
        read_sdc $sdc_file
    } else {
        set ::clock_tree_built 1
        read_sdc $sdc_file
        set_propagated_clock [all_clocks]
    }
    switch $stage {
        place - cts {
            estimate_parasitics -placement
        }
        grt {
            if {![grt::have_routes]} { fail "input: $db_file holds no global routes" }
            # As the flow estimates at global route: short nets on their Steiner trees
            source [file join [file dirname [info script]] grt_estimate.tcl]
            estimate_global_route_parasitics
        }
        route {
            set spef(slow) [setting MARGIN_SPEF none]
            if {$spef(slow) eq "none"} {
                # The kit's rules are nominal. Sign-off scales capacitance by 1.12 at the
                # slow corner and 0.88 at the fast one, and so does this check.
                set rules [need_file $platform/IHP_rcx_patterns.rules "extraction rules"]
                define_process_corner -ext_model_index 0 X
                extract_parasitics -ext_model_file $rules
                foreach {corner scale} {slow 1.12 fast 0.88} {
                    adjust_rc -cc_factor $scale -gndc_factor $scale
                    set spef($corner) $out_dir/[file rootname [file tail $db_file]]_$corner.spef
                    write_spef $spef($corner)
                }
            } else {
                need_file $spef(slow) "slow SPEF"
                set spef(fast) [setting MARGIN_SPEF_FAST]
            }
            foreach corner {slow fast} {
                read_spef -corner $corner [need_file $spef($corner) "$corner SPEF"]
            }
        }
    }
    if {$stage ne "place"} {
        read_sdc $sdc_file
        set_propagated_clock [all_clocks]
    }
} message]} {
    fail "load: $message"
}

# SLACK
puts "stage $stage: $db_file"
puts "parasitics: [dict get {place placement cts placement grt global-route route extracted} $stage] estimate, RC from $rc_file"
set failures 0
foreach {corner side label} {slow max setup fast min hold} {
    if {[catch {sta::worst_slack_scene [sta::find_scene $corner] $side} slack]} {
        fail "$label: no slack at the $corner corner: $slack"
    }
    if {![string is double -strict $slack] || abs($slack) > 1e-3} {
        fail "$label: no constrained path at the $corner corner ($slack)"
    }
    set wns($label) [sta::time_sta_ui $slack]
}

set verdict [expr {$wns(setup) >= $required ? "PASS" : "FAIL"}]
puts [format "%s setup: WNS %.3f ns at the slow corner, %.2f ns required after %s" $verdict $wns(setup) $required $stage]
if {$verdict eq "FAIL"} { incr failures }

# Hold is repaired with the clock tree, so at placement it is only reported
if {$stage eq "place"} {
    puts [format "INFO hold: WNS %.3f ns at the fast corner, not judged before the clock tree" $wns(hold)]
} else {
    set verdict [expr {$wns(hold) >= 0.0 ? "PASS" : "FAIL"}]
    puts [format "%s hold: WNS %.3f ns at the fast corner, 0.00 ns required after %s" $verdict $wns(hold) $stage]
    if {$verdict eq "FAIL"} { incr failures }
}

report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 1 -format end
exit [expr {$failures > 0}]
