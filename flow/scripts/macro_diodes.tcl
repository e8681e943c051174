# ANTENNA DIODES AT THE SRAMS
# The kit's antenna rule takes the metal and gate area of a whole net, those inside
# an SRAM too, and counts a diffusion only from the metal layer that joins it to the
# gate. check_antennas sees neither the SRAMs' inner metal nor their gates, so a net
# into an SRAM can break the rule in the GDS while check_antennas passes (the strict
# antenna check, check-antenna in flow/checks.mk, measures the GDS). An SRAM's own
# wire takes up to 41% of the limit.
# Each SRAM input therefore gets a diode of its own in the first row in front of it,
# outside the halo, and each gate input that an SRAM output drives gets one beside
# its cell; the router then joins the diode to the pin through the short wire
# between them, well below the layers that the long wires take.
# place_macro_diodes adds only what is missing: a pin whose net has no diode within
# reach of it gets one. It runs after the hold cells of global route
# (post_global_route.tcl). Repairs that split a net behind such a pin (hold cells in
# front of an SRAM, buffers after one) leave the old diode on the other side, so
# each round of the timing ECO runs it again.
# The caller legalizes the new diodes (detailed_placement) and routes them.

set ::macro_diode_master sg13g2_antennanp
# How far a diode may stand from the pin it serves, in um, across and along the
# rows. In front of an SRAM pin: beyond the 20 um halo, and as far as legalization
# moved them on the placed database of 117ddf7, where 2 of 2,392 SRAM pins had
# their diode more than 15 um to the side and 17 more than 40 um in front. Beside a
# gate: a few cells' widths.
set ::macro_diode_reach_sram {16.0 48.0}
set ::macro_diode_reach_gate {12.0 12.0}

proc macro_diode_is {inst} {
    expr {[[$inst getMaster] getName] eq $::macro_diode_master}
}

# True if a diode on net stands within reach (um across and along the rows) of the
# point x y (dbu)
proc macro_diode_near {net x y reach} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $reach reach_x reach_y
    set limit_x [expr {$reach_x * $dbu}]
    set limit_y [expr {$reach_y * $dbu}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![macro_diode_is $inst]} { continue }
        set box [$inst getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        if {abs($cx - $x) <= $limit_x && abs($cy - $y) <= $limit_y} { return 1 }
    }
    return 0
}

proc macro_diode_add {block master prefix net x y} {
    global macro_diode_count
    while {[$block findInst ${prefix}_$macro_diode_count] ne "NULL"} { incr macro_diode_count }
    set inst [odb::dbInst_create $block $master ${prefix}_$macro_diode_count]
    incr macro_diode_count
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
}

# Adds the missing diodes, named PREFIX_N, and returns how many it added
proc place_macro_diodes {prefix} {
    global macro_diode_count
    set macro_diode_count 0
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::macro_diode_master]
    if {$master eq "NULL"} { error "place_macro_diodes: no master $::macro_diode_master" }
    set width [$master getWidth]
    set height [$master getHeight]
    set sram_pins 0
    set gate_pins 0
    set added_sram 0
    set added_gate 0
    set outputs {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} { continue }
            if {[$iterm isOutputSignal]} {
                lappend outputs $net
                continue
            }
            if {![$iterm isInputSignal]} { continue }
            incr sram_pins
            lassign [$iterm getAvgXY] found x y
            if {!$found} { error "place_macro_diodes: [$inst getName]/[[$iterm getMTerm] getName] has no shape" }
            if {[macro_diode_near $net $x $y $::macro_diode_reach_sram]} { continue }
            # The diode in the first row outside the 20 um halo, on the pin's side.
            # Neighbouring pins stand closer than a diode's width: alternate two rows.
            set rows [expr {1 + $added_sram % 2}]
            if {$y < $middle} {
                set oy [expr {[$box yMin] - (20.0 + 0.5) * $dbu - $rows * $height}]
            } else {
                set oy [expr {[$box yMax] + (20.0 + 0.5) * $dbu + ($rows - 1) * $height}]
            }
            macro_diode_add $block $master $prefix $net [expr {$x - $width / 2.0}] $oy
            incr added_sram
        }
    }
    foreach net [lsort -unique $outputs] {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [macro_diode_is $inst]} { continue }
            incr gate_pins
            lassign [$iterm getAvgXY] found x y
            if {!$found} { error "place_macro_diodes: [$inst getName]/[[$iterm getMTerm] getName] has no shape" }
            if {[macro_diode_near $net $x $y $::macro_diode_reach_gate]} { continue }
            set box [$inst getBBox]
            macro_diode_add $block $master $prefix $net [$box xMax] [$box yMin]
            incr added_gate
        }
    }
    puts "SRAM diodes ($prefix): $sram_pins SRAM inputs, $added_sram diodes added;\
        $gate_pins gate inputs behind SRAM outputs, $added_gate diodes added"
    return [expr {$added_sram + $added_gate}]
}

# The resizer counts antenna diodes as fanout, and sign-off does not, so the diodes
# leave their nets while slew, capacitance and fanout are repaired, and join the
# same nets again after it. Otherwise it splits nets that only their diodes take
# over the fanout limit.
proc repair_design_without_diodes {command args} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} { continue }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend held $iterm $net
                $iterm disconnect
            }
        }
    }
    puts "[expr {[llength $held] / 2}] diode pins held apart during $command"
    set status [catch {uplevel 1 [list $command {*}$args]} result options]
    foreach {iterm net} $held { $iterm connect $net }
    return -options $options $result
}
