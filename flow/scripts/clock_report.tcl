source [file join [file dirname [info script]] check_inputs.tcl]

set db_file [need_file [setting CLOCK_DB] database]
set platform [setting PLATFORM_DIR build/platform/ihp-sg13g2]
set sdc_file [need_file [setting CLOCK_SDC flow/constraints/cmd_flow.sdc] SDC]
set rc_file [need_file [setting RC_FILE flow/layer_rc.tcl] "RC file"]
set spef_file [setting CLOCK_SPEF none]
set corner [setting CLOCK_CORNER slow]
set patterns [dict get {slow *slow_1p08V_125C.lib fast {*fast_1p32V_m40C.lib *fast_1p32V_m55C.lib}} $corner]

if {[catch {
    set files {}
    foreach pattern $patterns { lappend files {*}[glob -nocomplain $platform/lib/$pattern] }
    if {[llength $files] != 4} { fail "input: [llength $files] $corner Liberty files in $platform/lib, 4 expected" }
    foreach file [lsort $files] { read_liberty $file }
    read_db $db_file
    source $rc_file

    # Clock nets get wire parasitics only once the clocks are propagated
    set ::clock_tree_built 1
    read_sdc $sdc_file
    set_propagated_clock [all_clocks]
    if {$spef_file eq "none"} {
        if {[grt::have_routes]} {
            estimate_parasitics -global_routing
        } else {
            estimate_parasitics -placement
        }
    } else {
        read_spef [need_file $spef_file SPEF]
    }
} message]} {
    fail "load: $message"
}

# BRANCH OF EACH SINK
# A sink's branch is the clock gate nearest above it, or the free tree. Each net
# is traced once.
proc branch_of {net} {
    global branch_cache
    set name [$net getName]
    if {[info exists branch_cache($name)]} { return $branch_cache($name) }
    set branch free
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp* $master]} {
            set branch [$inst getName]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} { set branch [branch_of $input] }
        }
    }
    set branch_cache($name) $branch
    return $branch
}

set block [ord::get_db_block]
set sinks 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {CLK A_CLK GATE GATE_N}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL"} { continue }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} { continue }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1} { continue }
        set clock [get_name $clocks]
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} { continue }
        if {[$master isBlock]} {
            set group "$clock [$inst getName]"
        } elseif {[string match sg13g2_*lgcp* [$master getName]]} {
            set group "$clock gate inputs"
        } else {
            set group "$clock [branch_of $net]"
        }
        lappend arrivals($group) $arrival
        lappend slews($group) [get_property $pin slew_max]
        incr sinks
    }
}
if {$sinks == 0} { fail "no clock sink with an arrival in $db_file" }

# REPORT
puts "clock branches of $db_file at the $corner corner, arrival at the sink pins in ns"
puts [format "%-9s %-58s %6s %7s %7s %7s %7s %7s" clock branch sinks min mean max skew slew]
array set free_mean {}
foreach group [lsort [array names arrivals]] {
    set values $arrivals($group)
    set count [llength $values]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / $count}]
    set slew [tcl::mathfunc::max {*}$slews($group)]
    lassign $group clock branch
    if {$branch eq "free"} { set free_mean($clock) $mean }
    puts [format "%-9s %-58s %6d %7.3f %7.3f %7.3f %7.3f %7.3f" $clock $branch $count $low $mean $high \
        [expr {$high - $low}] $slew]
    set summary($group) [list $count $low $mean $high]
}

# Offset of each branch's mean from the free tree's mean
puts ""
puts "offset of each branch's mean arrival from the free tree's, in ns"
foreach group [lsort [array names summary]] {
    lassign $group clock branch
    if {$branch eq "free" || ![info exists free_mean($clock)]} { continue }
    puts [format "%-9s %-58s %+7.3f" $clock $branch [expr {[lindex $summary($group) 2] - $free_mean($clock)}]]
}
puts "$sinks clock sinks reported"
