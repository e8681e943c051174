# expect: pins
# Two neighbouring south pins trade places.
set block [ord::get_db_block]
set first [lindex [[$block findBTerm {smp_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {smp_data[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach {pin dx} [list $first $shift $second [expr {-$shift}]] {
    set box [lindex [$pin getBoxes] 0]
    set layer [$box getTechLayer]
    set rect [list [expr {[$box xMin] + $dx}] [$box yMin] [expr {[$box xMax] + $dx}] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer {*}$rect
}
