# expect: layers
# A signal net is routed on TopMetal1, above the signal layers.
set block [ord::get_db_block]
set net [[$block findBTerm {plot_data[0]}] getNet]
set layer [[[ord::get_db] getTech] findLayer TopMetal1]
set wire [odb::dbWire_create $net]
set encoder [odb::new_dbWireEncoder]
$encoder begin $wire
$encoder newPath $layer ROUTED
$encoder addPoint 100000 200000
$encoder addPoint 150000 200000
$encoder end
