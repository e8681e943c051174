# PORT BUFFERS
# Global placement leaves a port buffer wherever its two nets balance. Each one moves
# to the rows in front of its pin, below the port registers, so that the port net
# stays inside the channel and the wire into the core starts at the buffer.
source [file join [file dirname [info script]] port_procs.tcl]
set block [ord::get_db_block]
set rows [row_stretches]
set moved 0
foreach group [south_groups] {
    lassign $group ports west east
    set positions [pin_positions $ports $west $east]
    set buffers {}
    set targets {}
    foreach port $ports position $positions {
        foreach inst [port_net_cells [$block findBTerm $port]] {
            if {[port_is_buffer $inst] && $inst ni $buffers} { lappend buffers $inst; lappend targets $position }
        }
    }
    set rows [place_near $buffers $targets $rows [[$block getCoreArea] yMin] $::port_buffer_density]
    incr moved [llength $buffers]
}
puts "Moved $moved port buffers to their pins"

# RELEASE
# The read capture and port registers that were held, and the port buffers, go back to the legalizer
set released 0
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "Released $released held cells"
