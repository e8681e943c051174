set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# Ports of each group in the given order, a bus LSB first
proc ordered_ports {names} {
    set ports {}
    foreach name $names {
        set bits {}
        set pattern [format {^%s(\[(\d+)\])?$} $name]
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[regexp $pattern [$bterm getName] -> - index]} {
                lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
            }
        }
        if {![llength $bits]} { error "no port matches $name" }
        lappend ports {*}[lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
    }
    return $ports
}

# West and east edge of the macro matching pattern, in um
proc macro_span {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one macro matching $pattern, found [llength $found]" }
    set box [[lindex $found 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

lassign [macro_span *u_thr_row*] thr_row_x0 thr_row_x1
lassign [macro_span *u_map_hi*] map_hi_x0 map_hi_x1
lassign [macro_span *u_map_lo*] map_lo_x0 map_lo_x1

# SOUTH EDGE
set groups [split $::env(PINS_SOUTH) |]
set channels [list $core_x0 $thr_row_x0 $thr_row_x1 $map_hi_x0 $map_hi_x1 $map_lo_x0 $map_lo_x1 $core_x1]
if {[llength $groups] != 4} { error "PINS_SOUTH must hold four groups" }
foreach group $groups {west east} $channels {
    set_io_pin_constraint -group -order -region bottom:$west-$east -pin_names [ordered_ports $group]
}

# WEST EDGE
set_io_pin_constraint -group -order -region left:* -pin_names [ordered_ports $::env(PINS_WEST)]
