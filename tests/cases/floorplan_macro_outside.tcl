# expect: placement
# feature1 moves past the east edge of the core.
set block [ord::get_db_block]
set inst [$block findInst u_feature_store.u_feature1.u_macro]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {[[$block getCoreArea] xMax] - [[$inst getMaster] getWidth] / 2}] $y
$inst setPlacementStatus FIRM
