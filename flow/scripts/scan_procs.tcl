# Port and polarity of the clock that reaches a pin, through buffers, inverters and
# clock gates. Empty when the source is anything else.
proc clock_source {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] [expr {$inverted ? "fall" : "rise"}]]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return {} }
        set inst [$driver getInst]
        switch -glob [[$inst getMaster] getName] {
            sg13g2_*lgcp_* { set input CLK }
            sg13g2_buf_* { set input A }
            sg13g2_inv_* { set input A; set inverted [expr {!$inverted}] }
            default { return {} }
        }
        set net [[$inst findITerm $input] getNet]
    }
    return {}
}

# A chain must not end on a synchronizer's first stage, whose D comes straight
# from a port, a tie cell or a flop of the other clock
proc may_end_chain {inst} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} { return 0 }
    set clock [clock_source [$inst findITerm CLK]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        if {[string match sg13g2_tie* [[$driver getMaster] getName]]} { return 0 }
        set driver_clock [$driver findITerm CLK]
        if {$driver_clock ne "NULL" && [clock_source $driver_clock] ne $clock} { return 0 }
    }
    return 1
}
