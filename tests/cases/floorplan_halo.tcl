# expect: halo
# The placement blockage around parent is lost.
set block [ord::get_db_block]
set box [[$block findInst u_label_table.u_parent.u_macro] getBBox]
foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] < [$box xMin] && [$area xMax] > [$box xMax] && [$area yMin] < [$box yMin] && [$area yMax] > [$box yMax]} {
        odb::dbBlockage_destroy $blockage
    }
}
