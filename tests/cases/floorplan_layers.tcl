# expect: layers
# A VDD strap is drawn on TopMetal2, which the block leaves free.
set block [ord::get_db_block]
set net [$block findNet VDD]
set layer [[[ord::get_db] getTech] findLayer TopMetal2]
set die [$block getDieArea]
set wire [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $wire $layer [$die xMin] 100000 [$die xMax] 104000 STRIPE
