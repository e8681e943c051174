# The read capture registers that capture_place.tcl held go back to the legalizer
set released 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        incr released
    }
}
puts "Released $released read capture registers"
