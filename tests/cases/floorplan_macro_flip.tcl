# expect: orientation
# acc_row is mirrored, so its pins face north instead of south.
set inst [[ord::get_db_block] findInst u_accumulator.u_acc_row.u_macro]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation {*}$location
$inst setPlacementStatus FIRM
