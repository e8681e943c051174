# PORT REGISTERS
# Registers that take a south port's data within two logic cells are held in front of
# its pins through both global placements, so that no port net crosses the core.
# Before the pin placement the pins are expected in the middle of their channel, and
# afterwards they are placed again at the placed pins. Rows next to the pins
# are left to the port buffers, which capture_release.tcl puts there.
source [file join [file dirname [info script]] port_procs.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y [[$block getCoreArea] yMin]
set buffer_width [[[ord::get_db] findMaster sg13g2_buf_1] getWidth]
set groups [south_groups]
puts "Port registers"

# Registers of each group in pin order. A handshake input that fans out to more
# registers than a bus bit keeps them free.
set held [dict create]
set group_registers {}
foreach group $groups {
    lassign $group ports west east
    set registers {}
    set positions [pin_positions $ports $west $east]
    set targets {}
    foreach port $ports position $positions {
        set found [port_first_registers [$block findBTerm $port] 2]
        if {[llength $found] > 4} { continue }
        foreach item $found {
            set inst [lindex $item 0]
            if {[[$inst getMaster] isBlock] || [dict exists $held $inst]} { continue }
            dict set held $inst $position
            lappend registers $inst
            lappend targets $position
        }
    }
    lappend group_registers [list $registers $targets $positions]
}

# A queue goes whole. The other entries of a held register's array follow it, behind
# the entry on the pins, because the ready input steers every entry in the cycle it
# arrives (write and plot queues).
proc array_key {name} {
    regsub {\\\[\d+\\\]} $name {} key
    return $key
}
set entries [dict create]
dict for {inst position} $held {
    set key [array_key [$inst getName]]
    if {$key ne [$inst getName]} { dict set entries $key $position }
}
set followers [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $held $inst] || ![[$inst getMaster] isSequential]} { continue }
    set key [array_key [$inst getName]]
    if {[dict exists $entries $key]} { dict set followers $inst [dict get $entries $key] }
}
set index 0
foreach group $groups held_group $group_registers {
    lassign $held_group registers targets positions
    set low [tcl::mathfunc::min {*}$positions]
    set high [tcl::mathfunc::max {*}$positions]
    dict for {inst position} $followers {
        if {$position >= $low && $position <= $high} { lappend registers $inst; lappend targets $position }
    }
    foreach inst $registers { $inst setPlacementStatus PLACED }
    lset group_registers $index [list $registers $targets $positions]
    incr index
}

set rows [row_stretches]
foreach group $groups held_group $group_registers {
    set ports [lindex $group 0]
    lassign $held_group registers targets positions
    lassign [port_window $positions $::port_buffer_reach] x0 x1
    set y_from [buffer_band $rows [llength $ports] $buffer_width $x0 $x1]
    set rows [place_near $registers $targets $rows $y_from 0.5]
    set top [tcl::mathfunc::max {*}[lmap inst $registers { [$inst getBBox] yMax }]]
    puts [format "  %-12s %3d ports %4d registers, rows %.1f to %.1f um" [lindex $ports end] \
        [llength $ports] [llength $registers] [expr {($y_from - $core_y) / double($dbu)}] [expr {($top - $core_y) / double($dbu)}]]
}
