# Usage: CHECK_DB=placed.odb, inside the flow's environment.
# Holds a placed database and the flow settings to the floorplan and scan targets.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
source [file dirname [info script]]/scan_procs.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set site_width 0.48
set row_height 3.78
set die [$block getDieArea]
set core [$block getCoreArea]
set failures {}

proc fail {check message} {
    global failures
    lappend failures "$check: $message"
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set macros {}
set cells {}
# Fill cells take the free sites of a routed block and do not count as used
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_SPACER"} {
        lappend cells $inst
    }
}

# OUTLINE
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
if {abs($aspect - $::env(CORE_ASPECT)) > 0.02 * $::env(CORE_ASPECT)} {
    fail outline [format "aspect %.3f, planned %.2f with the wide side south" $aspect $::env(CORE_ASPECT)]
}

# UTILIZATION
# Measured at placement, before the tree and timing repair add their cells, so the
# band reaches further below the target than above it
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
    set master [$inst getMaster]
    set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set target $::env(CORE_TARGET_UTILIZATION)
puts [format "utilization %.1f%%: cells %.0f um2, macros %.0f um2" [expr {100 * $utilization}] $cell_area $macro_area]
if {$utilization < $target - 0.08 || $utilization > $target + 0.03} {
    fail utilization [format "%.1f%%, planned %.0f%% (-8 to +3 points at placement)" \
        [expr {100 * $utilization}] [expr {100 * $target}]]
}

# MACROS
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set channel $::env(MACRO_CHANNEL)
if {$halo_x < 20 || $halo_y < 20} { fail halo "MACRO_PLACE_HALO is $::env(MACRO_PLACE_HALO), below 20 um" }
if {$channel < 40} { fail channel "MACRO_CHANNEL is $channel, below 40 um" }

set planned {}
foreach {pattern orientation} $::env(MACRO_ORIENTATIONS) {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] $pattern]
    if {[llength $found] != 1} { fail orientation "$pattern matches [llength $found] macros" }
    foreach name $found { dict set planned $name $orientation }
}

foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail placement "$name is [$inst getPlacementStatus], not FIRM"
    }
    if {$orientation ni {R0 MX}} { fail orientation "$name is $orientation, only R0 and MX are allowed" }
    if {![dict exists $planned $name]} {
        fail orientation "$name has no planned orientation"
    } elseif {[dict get $planned $name] ne $orientation} {
        fail orientation "$name is $orientation, planned [dict get $planned $name]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail placement "$name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { fail grid "$name is off the manufacturing grid" }
    if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) || ([$box yMin] - [$core yMin]) % round($row_height * $dbu)} {
        fail grid "$name is off the site and row grid"
    }

    # Flush with a core edge (within a row) or a full channel away from it
    foreach {edge gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                             south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap >= round($row_height * $dbu) && $gap < round($channel * $dbu)} {
            fail channel [format "%s is %.2f um from the %s core edge" $name [um $gap] $edge]
        }
    }
}

foreach first $macros {
    foreach second $macros {
        if {[$first getName] >= [$second getName]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        if {$gap_x < 0 && $gap_y < 0} {
            fail overlap "[$first getName] and [$second getName] overlap"
        } elseif {max($gap_x, $gap_y) < round($channel * $dbu)} {
            fail channel [format "%s and %s are %.2f um apart" [$first getName] [$second getName] [um [expr {max($gap_x, $gap_y)}]]]
        }
    }
}

# HALO
# Rows and a placement blockage keep cells out of every halo. Placed cells are
# held to it too once they are legalized, that is, all on the site grid.
foreach macro $macros {
    set keepout [$macro getBBox]
    set x0 [expr {[$keepout xMin] - round($halo_x * $dbu)}]
    set y0 [expr {[$keepout yMin] - round($halo_y * $dbu)}]
    set x1 [expr {[$keepout xMax] + round($halo_x * $dbu)}]
    set y1 [expr {[$keepout yMax] + round($halo_y * $dbu)}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            fail halo "row [$row getName] reaches into the halo of [$macro getName]"
            break
        }
    }
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$box xMin] <= max($x0, [$core xMin]) && [$box yMin] <= max($y0, [$core yMin])
            && [$box xMax] >= min($x1, [$core xMax]) && [$box yMax] >= min($y1, [$core yMax])} {
            set covered 1
        }
    }
    if {!$covered} { fail halo "no placement blockage covers the halo of [$macro getName]" }
}

set legal 1
foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE" || ([[$inst getBBox] xMin] - [$core xMin]) % round($site_width * $dbu)} {
        set legal 0
        break
    }
}
if {$legal} {
    set intruders {}
    foreach inst $cells {
        set box [$inst getBBox]
        foreach macro $macros {
            set keepout [$macro getBBox]
            if {[$box xMax] > [$keepout xMin] - round($halo_x * $dbu) && [$box xMin] < [$keepout xMax] + round($halo_x * $dbu)
                && [$box yMax] > [$keepout yMin] - round($halo_y * $dbu) && [$box yMin] < [$keepout yMax] + round($halo_y * $dbu)} {
                dict lappend intruders [$macro getName] [$inst getName]
            }
        }
    }
    dict for {name found} $intruders {
        fail halo "[llength $found] cells lie within the halo of $name, first [lindex $found 0]"
    }
} else {
    puts "cells are not legalized yet, so only rows and blockages are held to the halo"
}

# PINS
proc ordered_ports {names} {
    set ports {}
    foreach name $names {
        set bits {}
        set pattern [format {^%s(\[(\d+)\])?$} $name]
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[regexp $pattern [$bterm getName] -> - index]} {
                lappend bits [list [expr {$index eq "" ? 0 : $index}] [$bterm getName]]
            }
        }
        if {![llength $bits]} { fail pins "no port matches $name" }
        lappend ports {*}[lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
    }
    return $ports
}

set sides {south {} west {} north {} east {}}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        fail pins "[$bterm getName] is not placed"
        continue
    }
    set box [$bterm getBBox]
    if {[$box yMin] <= [$die yMin]} {
        set side south
    } elseif {[$box yMax] >= [$die yMax]} {
        set side north
    } elseif {[$box xMin] <= [$die xMin]} {
        set side west
    } elseif {[$box xMax] >= [$die xMax]} {
        set side east
    } else {
        fail pins "[$bterm getName] is not on the die edge"
        continue
    }
    dict lappend sides $side [list [$bterm getName] [$box xMin]]
}
foreach side {north east} {
    foreach pin [dict get $sides $side] { fail pins "[lindex $pin 0] is on the $side edge" }
}
set south [lmap pin [lsort -integer -index 1 [dict get $sides south]] { lindex $pin 0 }]
set planned_south [ordered_ports [string map {| { }} $::env(PINS_SOUTH)]]
if {$south ne $planned_south} {
    foreach placed $south planned $planned_south {
        if {$placed ne $planned} {
            fail pins "south edge from the west has $placed where $planned is planned"
            break
        }
    }
}
set west [lsort [lmap pin [dict get $sides west] { lindex $pin 0 }]]
if {$west ne [lsort [ordered_ports $::env(PINS_WEST)]]} {
    fail pins "west edge holds {$west}, planned {$::env(PINS_WEST)}"
}
puts "pins: [llength $south] south, [llength $west] west"

# SCAN CHAINS
# Follows each chain from scan_in, through the buffer trees that repair adds, to
# the next SCD pin or lockup latch, and on to scan_out
proc chain_step {net out} {
    set found {}
    set ended 0
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$out in [lmap bterm [$net getBTerms] { $bterm getName }]} { set ended 1 }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                lappend found [list flop $inst]
            } elseif {$pin eq "D" && [string match sg13g2_dll* $master]} {
                lappend found [list latch $inst]
            } elseif {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return [list $ended $found]
}

set scan_flops 0
foreach inst $cells {
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr scan_flops }
}
set chained 0
set chain_clocks {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set clocks {}
    set length 0
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [chain_step $net "scan_out\[$index\]"] ended found
        if {[llength $found] > 1} { fail scan "chain $index forks after [llength $clocks] cells" }
        if {$ended || [llength $found] != 1} break
        lassign [lindex $found 0] kind inst
        if {$kind eq "latch"} {
            lappend clocks lockup
        } else {
            incr length
            set last $inst
            set clock [lindex [clock_source [$inst findITerm CLK]] 0]
            if {[llength $clocks] && [lindex $clocks end] ni [list $clock lockup]} {
                fail scan "chain $index changes from [lindex $clocks end] to $clock without a lockup latch"
            }
            lappend clocks $clock
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {!$ended || !$length} {
        fail scan "chain $index does not reach scan_out\[$index\]"
        continue
    }
    if {![may_end_chain $last]} { fail scan "chain $index ends on [$last getName], a synchronizer's first stage" }
    set clocks [lsort -unique [lsearch -all -inline -not $clocks lockup]]
    dict lappend chain_clocks [join $clocks +] $index
    incr chained $length
    puts "scan chain $index: $length flops on $clocks"
}
foreach {clock planned} [list clk $::env(SCAN_CHAINS_CLK) ring_clk $::env(SCAN_CHAINS_RING_CLK)] {
    set found [expr {[dict exists $chain_clocks $clock] ? [llength [dict get $chain_clocks $clock]] : 0}]
    if {$found != $planned} { fail scan "$found chains on $clock, planned $planned" }
}
if {$chained != $scan_flops} { fail scan "$chained of $scan_flops scan flops are on a chain" }

# LAYERS
set order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
foreach variable {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if {[lsearch $order $::env($variable)] > [lsearch $order Metal5] || [lsearch $order $::env($variable)] < 0} {
        fail layers "$variable is $::env($variable), signals stay on Metal1 to Metal5"
    }
}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2" || (!$supply && $layer eq "TopMetal1")} {
                fail layers "[$net getName] has a special wire on $layer"
                break
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && !$supply} {
        set decoder [odb::new_dbWireDecoder]
        $decoder begin $wire
        while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
            if {$opcode != $::odb::dbWireDecoder_PATH && $opcode != $::odb::dbWireDecoder_JUNCTION} continue
            set layer [[$decoder getLayer] getName]
            if {[lsearch $order $layer] > [lsearch $order Metal5]} {
                fail layers "[$net getName] is routed on $layer"
                break
            }
        }
        odb::delete_dbWireDecoder $decoder
    }
}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer eq "TopMetal2" || (!$supply && [lsearch $order $layer] > [lsearch $order Metal5])} {
                fail layers "pin [$bterm getName] is on $layer"
            }
            if {$supply && $layer ne "TopMetal1"} { fail layers "supply pin [$bterm getName] is on $layer, not TopMetal1" }
        }
    }
}

# SUPPLY PINS
# Each macro supply pin is on its net, and each of its shapes takes a via from the grid.
# Standard cells are joined to the supplies at the end of the flow.
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        if {$net eq "NULL" || [$net getName] ne $wanted} {
            fail supply "[$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
        }
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set vias {}
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {$net eq "NULL"} { fail supply "no $name net"; continue }
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {![$shape isVia]} continue
                if {[$shape xMax] < [$box xMin] || [$shape xMin] > [$box xMax] || [$shape yMax] < [$box yMin] || [$shape yMin] > [$box yMax]} continue
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
                if {[[$via getBottomLayer] getName] ne "Metal4"} continue
                lappend vias [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    set master [$macro getMaster]
    set height [$master getHeight]
    set unconnected 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach rect [$mpin getGeometry] {
                if {[[$rect getTechLayer] getName] ne "Metal4"} continue
                set x0 [expr {[$box xMin] + [$rect xMin]}]
                set x1 [expr {[$box xMin] + [$rect xMax]}]
                if {[$macro getOrient] eq "MX"} {
                    set y0 [expr {[$box yMin] + $height - [$rect yMax]}]
                    set y1 [expr {[$box yMin] + $height - [$rect yMin]}]
                } else {
                    set y0 [expr {[$box yMin] + [$rect yMin]}]
                    set y1 [expr {[$box yMin] + [$rect yMax]}]
                }
                set reached 0
                foreach via $vias {
                    lassign $via name vx0 vy0 vx1 vy1
                    if {$name eq [$net getName] && $vx0 < $x1 && $vx1 > $x0 && $vy0 < $y1 && $vy1 > $y0} {
                        set reached 1
                        break
                    }
                }
                if {!$reached} { incr unconnected }
            }
        }
    }
    if {$unconnected} { fail supply "[$macro getName] has $unconnected supply pin shapes that no grid via reaches" }
}

# VERDICT
if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    puts "FAIL floorplan check of $::env(CHECK_DB): [llength $failures] problems"
    exit 1
}
puts "PASS floorplan check of $::env(CHECK_DB)"
