# expect: chain 3: scan_out
# The tenth flop from the end of chain 3 takes its scan input from the eleventh
# flop's scan input, so the chain is one flop short.
proc scan_flop_behind {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { error "undriven scan net [$net getName]" }
        if {[[$driver getMaster] findMTerm SCD] ne "NULL"} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    error "scan path ends on an unconnected pin"
}

set flop [scan_flop_behind [[[ord::get_db_block] findBTerm "scan_out\[3\]"] getNet]]
for {set step 1} {$step < 10} {incr step} {
    set flop [scan_flop_behind [[$flop findITerm SCD] getNet]]
}
set skipped [scan_flop_behind [[$flop findITerm SCD] getNet]]
set scan_input [$flop findITerm SCD]
$scan_input disconnect
$scan_input connect [[$skipped findITerm SCD] getNet]
puts "case: [$skipped getName] is left out of chain 3"
