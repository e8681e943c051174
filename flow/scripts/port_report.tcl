# Usage: PORT_DB=placed.odb PORT_OUT=folder [RC_FILE=...] [PORT_GROUPS="smp_ mrd_ mwr_ plot_"]
source [file join [file dirname [info script]] check_inputs.tcl]
source [file join [file dirname [info script]] port_procs.tcl]

set db_file [need_file [setting PORT_DB] database]
set platform [setting PLATFORM_DIR build/platform/ihp-sg13g2]
set sdc_file [need_file [setting PORT_SDC flow/constraints/cmd_flow.sdc] SDC]
set rc_file [need_file [setting RC_FILE flow/layer_rc.tcl] "RC file"]
set out_dir [setting PORT_OUT]
set groups [setting PORT_GROUPS "smp_ mrd_ mwr_ plot_"]
# Logic cells between a port and the registers that count as its first ones
set levels [setting PORT_LEVELS 2]
file mkdir $out_dir
set name [file rootname [file tail $db_file]]

# SLOW CORNER
set libraries [lsort [glob -nocomplain $platform/lib/*slow_1p08V_125C.lib]]
if {[llength $libraries] != 4} { fail "input: [llength $libraries] slow Liberty files in $platform/lib, 4 expected" }
foreach library $libraries { read_liberty $library }
read_db $db_file
set block [ord::get_db_block]
if {[$block getInsts] eq ""} { fail "input: $db_file holds no instances" }
source $rc_file
read_sdc $sdc_file
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
set scene [sta::cmd_scene]

proc net_femtofarads {net} {
    if {$net eq "NULL"} { return 0.0 }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL" || $sta_net eq ""} { fail "measure: no timing net for [$net getName]" }
    return [expr {[$sta_net capacitance $::scene max] * 1e15}]
}

proc median {values} {
    set sorted [lsort -real $values]
    return [lindex $sorted [expr {[llength $sorted] / 2}]]
}

# PORTS
set table [open $out_dir/$name.ports.tsv w]
puts $table [join {port direction pin_x pin_y net_cell cell_um net_fF inner_fF registers register_um nearest_um farthest_register} \t]
foreach summary {cell_um net_fF inner_fF register_um unregistered} { set $summary [dict create] }
set bterms [port_terms $groups]
if {![llength $bterms]} { fail "input: no port starts with $groups" }
foreach bterm $bterms {
    set port [$bterm getName]
    set pin [port_center $bterm]
    set cells [port_net_cells $bterm]
    if {![llength $cells]} { fail "measure: port $port has no cell on its net" }

    # Farthest cell on the port net, and the net on its other side when it is a buffer
    set cell_distance -1
    foreach inst $cells {
        set distance [port_distance $pin [port_center $inst]]
        if {$distance > $cell_distance} { set cell_distance $distance; set cell $inst }
    }
    set inner_cap 0.0
    if {[port_is_buffer $cell]} {
        foreach iterm [$cell getITerms] {
            set net [$iterm getNet]
            if {[$iterm isSpecial] || $net eq "NULL" || $net eq [$bterm getNet]} { continue }
            if {[$iterm isInputSignal] || [$iterm isOutputSignal]} { set inner_cap [net_femtofarads $net] }
        }
    }

    set registers [port_first_registers $bterm $levels]
    set far -1
    set near -1
    set far_name -
    foreach item $registers {
        set distance [port_distance $pin [port_center [lindex $item 0]]]
        if {$distance > $far} { set far $distance; set far_name [[lindex $item 0] getName] }
        if {$near < 0 || $distance < $near} { set near $distance }
    }
    set row [list $port [string tolower [$bterm getIoType]] \
        [format %.2f [expr {[lindex $pin 0] / double($dbu)}]] [format %.2f [expr {[lindex $pin 1] / double($dbu)}]] \
        [$cell getName] [format %.1f [expr {$cell_distance / double($dbu)}]] \
        [format %.1f [net_femtofarads [$bterm getNet]]] [format %.1f $inner_cap] [llength $registers] \
        [expr {$far < 0 ? "-" : [format %.1f [expr {$far / double($dbu)}]]}] \
        [expr {$near < 0 ? "-" : [format %.1f [expr {$near / double($dbu)}]]}] $far_name]
    puts $table [join $row \t]
    foreach prefix $groups { if {[string first $prefix $port] == 0} { break } }
    dict lappend cell_um $prefix [lindex $row 5]
    dict lappend net_fF $prefix [lindex $row 6]
    dict lappend inner_fF $prefix [lindex $row 7]
    if {$far >= 0} { dict lappend register_um $prefix [lindex $row 9] }
    if {$far < 0} { dict incr unregistered $prefix }
}
close $table

puts "ports of $db_file, placement parasitics, slow corner"
puts [format "%-6s %5s %9s %9s %9s %9s %9s %9s %5s" group ports cell_max cell_med reg_max reg_med net_max inner_max noreg]
foreach group $groups {
    if {![dict exists $cell_um $group]} { fail "input: no port starts with $group" }
    set registered [expr {[dict exists $register_um $group] ? [dict get $register_um $group] : {-1}}]
    puts [format "%-6s %5d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %5d" $group [llength [dict get $cell_um $group]] \
        [tcl::mathfunc::max {*}[dict get $cell_um $group]] [median [dict get $cell_um $group]] \
        [tcl::mathfunc::max {*}$registered] [median $registered] \
        [tcl::mathfunc::max {*}[dict get $net_fF $group]] [tcl::mathfunc::max {*}[dict get $inner_fF $group]] \
        [expr {[dict exists $unregistered $group] ? [dict get $unregistered $group] : 0}]]
}

# ELECTRICAL CHECKS
# Violators are counted from the report itself, and those on a cell or net of the
# reported ports apart
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set checks [sta::redirect_string_end]
set report [open $out_dir/$name.electrical.rpt w]
puts $report $checks
close $report
set port_cells [dict create]
foreach bterm $bterms {
    foreach inst [port_net_cells $bterm] { dict set port_cells [$inst getName] 1 }
}
set section ""
foreach kind {slew capacitance fanout} { set count($kind) 0; set at_port($kind) 0 }
foreach line [split $checks \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> kind]} { set section $kind; continue }
    if {![string match *VIOLATED* $line]} { continue }
    if {$section eq ""} { fail "measure: violation outside a section: $line" }
    incr count($section)
    set pin [lindex $line 0]
    if {[dict exists $port_cells [file dirname $pin]] || [$block findBTerm $pin] in $bterms} { incr at_port($section) }
}
foreach kind {slew capacitance fanout} {
    puts [format "max %-12s %4d violations, %4d at port cells" $kind $count($kind) $at_port($kind)]
}
puts "tables: $out_dir/$name.ports.tsv $out_dir/$name.electrical.rpt"
exit
