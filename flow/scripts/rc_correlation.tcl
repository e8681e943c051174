source [file join [file dirname [info script]] check_inputs.tcl]

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Header and rows (name -> numbers) of a table written by rc_fit.py
proc read_table {path columns} {
    set channel [open $path]
    set header [split [gets $channel] "\t"]
    if {[lrange $header 0 [llength $columns]-1] ne $columns} {
        fail "input: $path does not start with the columns $columns"
    }
    set rows [dict create]
    set number 1
    while {[gets $channel line] >= 0} {
        incr number
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $header]} { fail "input: cannot read line $number of $path" }
        foreach value [lrange $fields 1 end] {
            if {![string is double -strict $value]} { fail "input: cannot read line $number of $path" }
        }
        dict set rows [lindex $fields 0] [lrange $fields 1 end]
    }
    close $channel
    if {![dict size $rows]} { fail "input: $path holds no rows" }
    return [list $header $rows]
}

set grt_db [need_file [setting RC_GRT_DB] "global-routed database"]
set platform [setting PLATFORM_DIR build/platform/ihp-sg13g2]
set rc_file [need_file [setting RC_FILE flow/layer_rc.tcl] "RC file"]
set extracted_file [need_file [setting RC_EXTRACTED] "extracted net table"]
set lengths_file [need_file [setting RC_LENGTHS] "global-route length table"]
set endpoint_file [need_file [setting RC_ENDPOINTS] "routed slack table"]
set sdc_file [need_file [setting RC_SDC flow/constraints/cmd_func.sdc] SDC]
set out_dir [setting RC_OUT_DIR]
file mkdir $out_dir
set cap_tolerance 0.08
set slack_tolerance 0.25
set endpoint_count 100
set min_length 50.0
set min_nets 10

# Sign-off times one corner a session, and setup binds at the slow one
if {[catch {
    define_corners slow
    set files [lsort [glob -nocomplain $platform/lib/*slow_1p08V_125C.lib]]
    if {[llength $files] != 4} { fail "input: [llength $files] slow Liberty files in $platform/lib, 4 expected" }
    foreach file $files { read_liberty -corner slow $file }
    read_db $grt_db
    if {![grt::have_routes]} { fail "input: $grt_db holds no global routes" }
    source $rc_file

    # As in the flow, the SDC is read again once parasitics give the clock arrival
    read_sdc $sdc_file
    # As the flow estimates at global route: short nets on their Steiner trees
    source [file join [file dirname [info script]] grt_estimate.tcl]
    estimate_global_route_parasitics
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
} message]} {
    fail "load: $message"
}
puts "global route $grt_db, RC from $rc_file, constraints $sdc_file, slow corner"
puts "extraction $extracted_file, routed slack $endpoint_file"

# CAPACITANCE BY LAYER
# Each net counts for the layer that carries most of its global-route length. The
# tables hold picofarads at the slow corner and micrometres, and STA reports farads.
lassign [read_table $extracted_file {net clock cap_pf res_kohm routed_um}] extracted_header extracted
lassign [read_table $lengths_file {net total_um}] lengths_header lengths
set layers [lrange $lengths_header 2 end]
if {![llength $layers]} { fail "input: $lengths_file has no layer columns" }

# SAME NETLIST
# The timing ECO adds and removes nets, so a routed database after it is not the
# one that the global route estimates
set added 0
dict for {name row} $extracted {
    if {![dict exists $lengths $name]} { incr added }
}
set dropped 0
dict for {name row} $lengths {
    if {[lindex $row 0] > 0.0 && ![dict exists $extracted $name]} { incr dropped }
}
if {$added || $dropped} {
    fail "input: $added routed nets are not in the global route and $dropped global-routed nets are not routed,\
        so the routed database does not hold the global-routed netlist"
}
puts "PASS netlist: [dict size $extracted] routed nets, each in the global route"

set scene [sta::find_scene slow]
set estimate [dict create]
foreach net [get_nets *] {
    dict set estimate [[sta::sta_to_db_net $net] getName] [$net wire_capacitance $scene max]
}
foreach layer $layers { set ratios($layer) {} }
set missing 0
set counted 0
dict for {name row} $lengths {
    set layer_lengths [lassign $row total]
    if {$total < $min_length} continue
    if {![dict exists $extracted $name] || ![dict exists $estimate $name]} {
        incr missing
        continue
    }
    set longest [tcl::mathfunc::max {*}$layer_lengths]
    set layer [lindex $layers [lsearch -exact -real $layer_lengths $longest]]
    set capacitance [lindex [dict get $extracted $name] 1]
    if {$capacitance <= 0.0} { fail "input: net $name has no extracted capacitance in $extracted_file" }
    lappend ratios($layer) [expr {[dict get $estimate $name] * 1e12 / $capacitance}]
    incr counted
}
if {$missing > 0.01 * $counted} {
    fail "input: $missing nets of $min_length um or more in $lengths_file lack an extraction or an estimate"
}

set failures 0
set judged 0
foreach layer $layers {
    set count [llength $ratios($layer)]
    if {$count < $min_nets} {
        puts [format "INFO capacitance %s: %d nets over %.0f um, too few to judge" $layer $count $min_length]
        continue
    }
    incr judged
    set ratio [median $ratios($layer)]
    set verdict [expr {abs($ratio - 1.0) <= $cap_tolerance ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} { incr failures }
    puts [format "%s capacitance %s: median estimate/extracted %.3f over %d nets, within %.2f required" \
        $verdict $layer $ratio $count $cap_tolerance]
}
if {!$judged} { fail "capacitance: no layer has $min_nets nets over $min_length um" }

# SLACK
# Worst setup slack of each endpoint at global route against the same endpoint routed
lassign [read_table $endpoint_file {endpoint slack_ns}] endpoint_header routed
set estimated {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && abs($slack) < 1e6} { lappend estimated [list [get_full_name $pin] $slack] }
}
if {[llength $estimated] < $endpoint_count} {
    fail "timing: [llength $estimated] endpoints with setup paths after global routing, $endpoint_count needed"
}
set estimated_worst [lrange [lsort -real -index 1 $estimated] 0 $endpoint_count-1]
set routed_worst [lrange [lsort -real [concat {*}[dict values $routed]]] 0 $endpoint_count-1]

set differences {}
set channel [open $out_dir/[file rootname [file tail $rc_file]].slack.tsv w]
puts $channel "endpoint\tglobal_route_ns\trouted_ns"
foreach pair $estimated_worst {
    lassign $pair endpoint slack
    if {![dict exists $routed $endpoint]} { fail "timing: endpoint $endpoint has no routed slack in $endpoint_file" }
    set routed_slack [lindex [dict get $routed $endpoint] 0]
    lappend differences [expr {abs($slack - $routed_slack)}]
    puts $channel [format "%s\t%.4f\t%.4f" $endpoint $slack $routed_slack]
}
close $channel
set largest [tcl::mathfunc::max {*}$differences]
set verdict [expr {$largest <= $slack_tolerance ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%s slack: largest difference %.3f ns, median %.3f ns, over the %d worst global-route endpoints, within %.2f required" \
    $verdict $largest [median $differences] $endpoint_count $slack_tolerance]
set over 0
foreach difference $differences { incr over [expr {$difference > $slack_tolerance}] }
lassign [lindex $estimated_worst [lsearch -exact -real $differences $largest]] worst_endpoint worst_slack
puts [format "INFO slack: %d of %d endpoints over %.2f ns, the largest at %s (%.3f ns global route, %.3f ns routed)" \
    $over $endpoint_count $slack_tolerance $worst_endpoint $worst_slack [lindex [dict get $routed $worst_endpoint] 0]]
set ranked {}
foreach pair $estimated_worst routed_slack $routed_worst { lappend ranked [expr {abs([lindex $pair 1] - $routed_slack)}] }
puts [format "INFO slack: WNS %.3f ns global route, %.3f ns routed, largest rank-by-rank difference %.3f ns" \
    [lindex $estimated_worst 0 1] [lindex $routed_worst 0] [tcl::mathfunc::max {*}$ranked]]
exit [expr {$failures > 0}]
