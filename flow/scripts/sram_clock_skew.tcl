# SRAM CLOCKS AHEAD OF THE REGISTERS
# The tree builder clocks the SRAMs with the registers around them. Their inputs
# then need up to 1.2 ns of hold delay at the fast corner (the macro's own hold time
# reaches 0.64 ns), which costs setup at the slow corner, while their read paths
# have only 1.2 ns to spare. Each SRAM's clock pin is therefore moved up the tree
# by four buffers, about 0.4 ns, onto the net that feeds its branch.
set levels 4

foreach pin [get_pins *u_macro/A_CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    set leaf [$iterm getNet]
    set net $leaf
    set level 0
    while {$level < $levels} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} { break }
        set net [[$driver findITerm A] getNet]
        incr level
    }
    $iterm disconnect
    $iterm connect $net
    puts [format "  %-55s %s -> %s, %d buffers up" [[$iterm getInst] getName] [$leaf getName] [$net getName] $level]
}
estimate_parasitics -placement
