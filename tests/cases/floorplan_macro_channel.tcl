# expect: channel
# map_hi moves to 30 um east of thr_row, on the site grid.
set block [ord::get_db_block]
set thr_row [$block findInst u_detector.u_thr_row.u_macro]
set map_hi [$block findInst u_map_prefetch.u_map_hi.u_macro]
lassign [$map_hi getLocation] x y
$map_hi setPlacementStatus PLACED
$map_hi setLocation [expr {[[$thr_row getBBox] xMax] + 30240}] $y
$map_hi setPlacementStatus FIRM
