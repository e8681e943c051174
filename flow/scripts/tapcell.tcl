# The kit has no tap or end cells. Rows stop a halo short of every macro.
# A row piece narrower than the TopMetal1 pitch plus a strap could miss one supply, so it goes too.
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 46

# The global placer ignores cut rows, so each macro's halo is also a placement blockage
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$core xMin], [$box xMin] - round($halo_x * $dbu))}] \
        [expr {max([$core yMin], [$box yMin] - round($halo_y * $dbu))}] \
        [expr {min([$core xMax], [$box xMax] + round($halo_x * $dbu))}] \
        [expr {min([$core yMax], [$box yMax] + round($halo_y * $dbu))}]
}
