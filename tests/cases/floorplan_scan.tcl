# expect: scan
# A scan flop loses its scan input, which breaks its chain in two.
foreach inst [[ord::get_db_block] getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL"} {
        $scan_input disconnect
        break
    }
}
