# expect: overlap
# map_hi moves half onto thr_row.
set block [ord::get_db_block]
set thr_row [$block findInst u_detector.u_thr_row.u_macro]
set map_hi [$block findInst u_map_prefetch.u_map_hi.u_macro]
lassign [$thr_row getLocation] x y
$map_hi setPlacementStatus PLACED
$map_hi setLocation [expr {$x + [[$thr_row getMaster] getWidth] / 2}] $y
$map_hi setPlacementStatus FIRM
