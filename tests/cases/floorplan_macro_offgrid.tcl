# expect: grid
# thr_row moves by one database unit, off the manufacturing grid.
set inst [[ord::get_db_block] findInst u_detector.u_thr_row.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 1}] $y
$inst setPlacementStatus FIRM
