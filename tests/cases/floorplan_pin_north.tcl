# expect: pins
# A south pin moves to the north edge.
set block [ord::get_db_block]
set pin [lindex [[$block findBTerm plot_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set top [[$block getDieArea] yMax]
set rect [list [$box xMin] [expr {$top - [$box getDY]}] [$box xMax] $top]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$rect
