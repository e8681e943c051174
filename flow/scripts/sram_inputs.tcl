# SRAM INPUTS OF THEIR OWN
# A net that feeds two or more SRAMs (the feature macros share their address)
# runs from one macro to the next, and its far pins missed the slew limit. Each
# SRAM gets a buffer of its own on such a net, 25 um in front of its pins, just
# outside the halo. The tree stage legalizes them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split 0

foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} { continue }
    array unset pins
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { lappend pins([$inst getName]) $iterm }
    }
    if {[array size pins] < 2} { continue }

    foreach name [lsort [array names pins]] {
        set box [[$block findInst $name] getBBox]
        set loads {}
        set x 0.0
        set y 0.0
        foreach iterm $pins($name) {
            lassign [$iterm getAvgXY] found pin_x pin_y
            set x [expr {$x + $pin_x}]
            set y [expr {$y + $pin_y}]
            lappend loads [get_pins $name/[[$iterm getMTerm] getName]]
        }
        set x [expr {$x / [llength $loads] / $dbu}]
        set y [expr {$y / [llength $loads] / $dbu}]
        if {$y < ([$box yMin] + [$box yMax]) / 2.0 / $dbu} {
            set y [expr {[$box yMin] / double($dbu) - 25.0}]
        } else {
            set y [expr {[$box yMax] / double($dbu) + 25.0}]
        }
        incr split
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $loads -location [list $x $y] \
            -buffer_name sram_input_$split -net_name sram_input_$split
    }
}
puts "SRAM inputs: $split buffers on nets shared by SRAMs"
