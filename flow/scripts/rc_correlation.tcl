proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    if {$default eq ""} { fail "input: $name is not set" }
    return $default
}

proc need_file {path what} {
    if {![file isfile $path]} { fail "input: no $what $path" }
    return $path
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set middle [expr {$count / 2}]
    if {$count % 2} { return [lindex $sorted $middle] }
    return [expr {([lindex $sorted [expr {$middle - 1}]] + [lindex $sorted $middle]) / 2.0}]
}

# Setup slack in ns of the worst path to each endpoint, from the report's endpoint lines
proc read_report {file} {
    set channel [open $file]
    set report [read $channel]
    close $channel
    return $report
}

proc endpoint_slacks {count} {
    set file $::out_dir/endpoints.rpt
    report_checks -path_delay max -scenes slow -group_path_count $count -endpoint_path_count 1 -format end > $file
    set report [read_report $file]
    set slacks {}
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+) \(.*\)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line \
                -> endpoint required arrival slack]} continue
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
    return $slacks
}

proc worst {slacks count} {
    return [lrange [lsort -real -stride 2 -index 1 $slacks] 0 [expr {2 * $count - 1}]]
}

proc slack_at {endpoint} {
    set objects [get_pins -quiet $endpoint]
    if {$objects eq ""} { set objects [get_ports -quiet $endpoint] }
    if {$objects eq ""} { fail "timing: endpoint $endpoint not found in the routed session" }
    set file $::out_dir/endpoint.rpt
    report_checks -path_delay max -scenes slow -to $objects -format end > $file
    set report [read_report $file]
    if {![regexp -line {\s(-?[0-9.]+) \((MET|VIOLATED)\)$} $report -> slack]} {
        fail "timing: no routed path to $endpoint"
    }
    return $slack
}

set db_file [need_file [setting RC_DB] database]
set platform [setting PLATFORM_DIR build/platform/ihp-sg13g2]
set rc_file [need_file [setting RC_FILE flow/layer_rc.tcl] "RC file"]
set spef_file [need_file [setting RC_SPEF build/h_rc/rc_fit.spef] SPEF]
set table_file [need_file [setting RC_NETS build/h_rc/rc_nets.tsv] "net table"]
set sdc_file [need_file [setting RC_SDC flow/constraints/cmd_flow.sdc] SDC]
set out_dir [setting RC_OUT_DIR build/h_rc]
file mkdir $out_dir
set cap_tolerance 0.08
set slack_tolerance 0.25
set endpoint_count 100
set min_length 50.0
set min_nets 10

if {[catch {
    define_corners slow fast
    set views {slow *slow_1p08V_125C.lib fast {*fast_1p32V_m40C.lib *fast_1p32V_m55C.lib}}
    foreach {corner patterns} $views {
        set files {}
        foreach pattern $patterns { lappend files {*}[glob -nocomplain $platform/lib/$pattern] }
        if {[llength $files] != 4} { fail "input: [llength $files] $corner Liberty files in $platform/lib, 4 expected" }
        foreach file [lsort $files] { read_liberty -corner $corner $file }
    }
    read_db $db_file
    source $rc_file
    if {![grt::have_routes]} { fail "input: $db_file holds no global routes" }

    # As in the flow, the SDC is read again once parasitics give the clock arrival
    read_sdc $sdc_file
    estimate_parasitics -global_routing
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
} message]} {
    fail "load: $message"
}
puts "database $db_file, RC from $rc_file, extraction $spef_file"

# GLOBAL-ROUTE ESTIMATE
# Wire capacitance of every net in the extraction table, and the endpoint slacks
set scene [sta::find_scene slow]
set table [open $table_file]
set header [split [gets $table] "\t"]
if {[lrange $header 0 3] ne {net clock cap_pf res_kohm} || [llength $header] < 5} {
    fail "input: $table_file has no net table header"
}
set layers [lrange $header 4 end]
set rows {}
while {[gets $table line] >= 0} {
    set fields [split $line "\t"]
    if {[llength $fields] != [llength $header]} { fail "input: cannot read '$line' in $table_file" }
    foreach value [lrange $fields 2 end] {
        if {![string is double -strict $value]} { fail "input: cannot read '$line' in $table_file" }
    }
    set net [get_nets -quiet [lindex $fields 0]]
    if {$net eq ""} { fail "input: net [lindex $fields 0] of $table_file is not in $db_file" }
    lappend rows [list [$net wire_capacitance $scene max] {*}$fields]
}
close $table
if {![llength $rows]} { fail "input: $table_file lists no nets" }

set estimated [endpoint_slacks $endpoint_count]
if {[dict size $estimated] < $endpoint_count} {
    fail "timing: [dict size $estimated] endpoints with setup paths after global routing, $endpoint_count needed"
}
set estimated_worst [worst $estimated $endpoint_count]

# EXTRACTED
if {[catch {read_spef $spef_file} message]} { fail "load: $message" }
set routed_worst [worst [endpoint_slacks $endpoint_count] $endpoint_count]
set failures 0

# CAPACITANCE BY LAYER
# Each net counts for the layer that holds most of its routed length. The table holds
# the extracted capacitance in pF, and STA reports farads.
set unit [sta::capacitance_ui_sta 1.0]
foreach layer $layers { set ratios($layer) {} }
foreach row $rows {
    set lengths [lrange $row 5 end]
    set total [tcl::mathop::+ {*}$lengths]
    if {$total < $min_length} continue
    set longest [lindex [lsort -real -decreasing $lengths] 0]
    set layer [lindex $layers [lsearch -real $lengths $longest]]
    lappend ratios($layer) [expr {[lindex $row 0] / $unit / [lindex $row 3]}]
}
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
set differences {}
foreach {endpoint slack} $estimated_worst {
    lappend differences [expr {abs($slack - [slack_at $endpoint])}]
}
set largest [tcl::mathfunc::max {*}$differences]
set verdict [expr {$largest <= $slack_tolerance ? "PASS" : "FAIL"}]
if {$verdict eq "FAIL"} { incr failures }
puts [format "%s slack: largest difference %.3f ns, median %.3f ns, over the %d worst global-route endpoints, within %.2f required" \
    $verdict $largest [median $differences] $endpoint_count $slack_tolerance]
set ranked {}
foreach {endpoint slack} $estimated_worst {other routed} $routed_worst { lappend ranked [expr {abs($slack - $routed)}] }
puts [format "INFO slack: WNS %.3f ns global route, %.3f ns routed, largest rank-by-rank difference %.3f ns" \
    [lindex $estimated_worst 1] [lindex $routed_worst 1] [tcl::mathfunc::max {*}$ranked]]
exit [expr {$failures > 0}]
