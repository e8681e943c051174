# expect: supply
# The grid's vias down to map_lo's Metal4 supply pins are lost.
set block [ord::get_db_block]
set box [[$block findInst u_map_prefetch.u_map_lo.u_macro] getBBox]
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach shape [$swire getWires] {
            if {![$shape isVia]} continue
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
            if {[[$via getBottomLayer] getName] ne "Metal4"} continue
            if {[$shape xMin] >= [$box xMin] && [$shape xMax] <= [$box xMax] && [$shape yMin] >= [$box yMin] && [$shape yMax] <= [$box yMax]} {
                odb::dbSBox_destroy $shape
            }
        }
    }
}
