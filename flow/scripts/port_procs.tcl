# PORT CELLS AND FIRST REGISTERS
# Buffers and inverters are passed through without counting as a logic level

proc port_is_buffer {inst} {
    return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc port_is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isSequential] || [$master isBlock]}]
}

proc port_center {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_distance {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Ports whose names start with one of the prefixes, with a bus LSB first
proc port_terms {prefixes} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach prefix $prefixes {
            if {[string first $prefix $name] == 0} {
                regexp {^(.*?)(?:\[(\d+)\])?$} $name -> base index
                lappend found [list $prefix $base [expr {$index eq "" ? 0 : $index}] $bterm]
                break
            }
        }
    }
    set order {}
    foreach prefix $prefixes { lappend order {*}[lsort -index 1 [lsort -integer -index 2 [lsearch -all -inline -index 0 $found $prefix]]] }
    return [lmap item $order { lindex $item 3 }]
}

# Signal cells on the net of a port, loads of an input and the driver of an output
proc port_net_cells {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { return {} }
    set wanted [expr {[$bterm getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
    # In name order: the handles' text follows their memory addresses, and sorted by
    # it the search below took other registers from run to run (route-12 and route-13
    # placed the same floorplan differently, +0.434 and +0.29 ns)
    set cells [dict create]
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq $wanted && [$iterm isInputSignal] + [$iterm isOutputSignal] > 0} {
            dict set cells [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    return [lmap name [lsort [dict keys $cells]] { dict get $cells $name }]
}

# Next cells in the direction of the port's data flow: the loads of an input's cell,
# the drivers of an output's cell
proc port_step {inst forward} {
    set next {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} { continue }
        if {$forward && [$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { lappend next [$load getInst] }
            }
        } elseif {!$forward && [$iterm isInputSignal]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { lappend next [$driver getInst] }
            }
        }
    }
    return $next
}

# Registers and SRAMs reached from a port through at most $levels logic cells, as
# {instance level} pairs. Fanout beyond $limit cells stops the search.
proc port_first_registers {bterm levels {limit 400}} {
    set forward [expr {[$bterm getIoType] ne "OUTPUT"}]
    set found {}
    set seen [dict create]
    set frontier [lmap inst [port_net_cells $bterm] { list $inst 0 }]
    while {[llength $frontier] && [dict size $seen] < $limit} {
        set next {}
        foreach item $frontier {
            lassign $item inst level
            if {[dict exists $seen $inst]} { continue }
            dict set seen $inst 1
            if {[port_is_register $inst]} {
                lappend found [list $inst $level]
                continue
            }
            if {![port_is_buffer $inst]} { incr level }
            if {$level > $levels} { continue }
            foreach cell [port_step $inst $forward] { lappend next [list $cell $level] }
        }
        set frontier $next
    }
    return $found
}

# PIN GROUPS
# Ports of each name in the given order, a bus LSB first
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
        if {![llength $bits]} { error "no port matches $name" }
        lappend ports {*}[lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
    }
    return $ports
}

# West and east edge of the macro matching pattern, in um
proc macro_span {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} { lappend found $inst }
    }
    if {[llength $found] != 1} { error "expected one macro matching $pattern, found [llength $found]" }
    set box [[lindex $found 0] getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

# The four south groups of PINS_SOUTH as {ports west east}: west of thr_row, between
# thr_row and map_hi, between map_hi and map_lo, and east of map_lo. The last group has
# no macro east of it and takes twice its own width, next to map_lo.
set ::pin_pitch 0.96

proc south_groups {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set groups [lmap group [split $::env(PINS_SOUTH) |] { ordered_ports $group }]
    if {[llength $groups] != 4} { error "PINS_SOUTH must hold four groups" }
    lassign [macro_span *u_thr_row*] thr_row_x0 thr_row_x1
    lassign [macro_span *u_map_hi*] map_hi_x0 map_hi_x1
    lassign [macro_span *u_map_lo*] map_lo_x0 map_lo_x1
    set plot_x1 [expr {min([$core xMax] / double($dbu), $map_lo_x1 + 2 * $::pin_pitch * [llength [lindex $groups 3]])}]
    set channels [list [expr {[$core xMin] / double($dbu)}] $thr_row_x0 $thr_row_x1 $map_hi_x0 \
        $map_hi_x1 $map_lo_x0 $map_lo_x1 $plot_x1]
    return [lmap ports $groups {west east} $channels { list $ports $west $east }]
}

# Pin centre x of each port in dbu. Before the pins are placed, a group is expected
# at the middle of its channel, two Metal2 tracks per pin as the pin placer puts them.
proc pin_positions {ports west east} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitch $::pin_pitch
    set middle [expr {($west + $east) / 2.0}]
    set count [llength $ports]
    set positions {}
    foreach port $ports index [lsearch -all $ports *] {
        set bterm [$block findBTerm $port]
        if {[$bterm getFirstPinPlacementStatus] ne "NONE"} {
            lappend positions [lindex [port_center $bterm] 0]
        } else {
            lappend positions [expr {round(($middle + ($index - ($count - 1) / 2.0) * $pitch) * $dbu)}]
        }
    }
    return $positions
}

# FIXED ROWS
proc cut_stretches {pieces cuts} {
    foreach cut $cuts {
        lassign $cut cut_x0 cut_x1
        set kept {}
        foreach piece $pieces {
            lassign $piece x0 x1
            if {$cut_x1 <= $x0 || $cut_x0 >= $x1} { lappend kept $piece; continue }
            if {$cut_x0 > $x0} { lappend kept [list $x0 $cut_x0] }
            if {$cut_x1 < $x1} { lappend kept [list $cut_x1 $x1] }
        }
        set pieces $kept
    }
    return $pieces
}

# Free stretches of each row, in dbu, from the rows less every fixed or held cell
proc row_stretches {} {
    set block [ord::get_db_block]
    set taken [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER} || [[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [$box yMin]
        set cuts [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
        lappend rows [list $y [cut_stretches [list [list [$box xMin] [$box xMax]]] $cuts]]
    }
    return [lsort -integer -index 0 $rows]
}

# Each cell in turn takes the free place nearest its target x at the core's south
# edge, counting x and y alike, in the rows from y_from up. A cell keeps a slot of its
# width over the density free, which spaces the cells out. Held cells are set FIRM,
# and the rows less their slots are returned.
proc place_near {cells targets rows y_from density} {
    set block [ord::get_db_block]
    set site [[lindex [$block getRows] 0] getSpacing]
    set origin [[$block getCoreArea] xMin]
    set core_y [[$block getCoreArea] yMin]
    foreach cell $cells target $targets {
        set width [[$cell getMaster] getWidth]
        set slot [expr {int(ceil($width / $density / $site)) * $site}]
        set best {}
        set index 0
        foreach row $rows {
            lassign $row y free
            if {$best ne "" && $y - $core_y >= [lindex $best 0]} { break }
            if {$y >= $y_from} {
                foreach piece $free {
                    lassign $piece a b
                    set low [expr {$origin + int(ceil(($a - $origin) / double($site))) * $site}]
                    set high [expr {$origin + int(floor(($b - $slot - $origin) / double($site))) * $site}]
                    if {$high < $low} { continue }
                    set left [expr {$origin + round(($target - $slot / 2.0 - $origin) / $site) * $site}]
                    set left [expr {min(max($left, $low), $high)}]
                    set cost [expr {abs($left + $slot / 2.0 - $target) + $y - $core_y}]
                    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $left $y] }
                }
            }
            incr index
        }
        if {$best eq ""} { error "no room for [$cell getName] above [expr {$y_from / double([$block getDbUnitsPerMicron])}] um" }
        lassign $best cost index left y
        set x [expr {$left + (($slot - $width) / 2 / $site) * $site}]
        $cell setLocation $x $y
        $cell setPlacementStatus FIRM
        lset rows $index 1 [cut_stretches [lindex $rows $index 1] [list [list $left [expr {$left + $slot}]]]]
    }
    return $rows
}

# PORT BUFFER ROWS
# Port buffers take the rows next to the pins at this density, and registers follow
set ::port_buffer_density 0.6
set ::port_buffer_reach 20.0

# Pin span of a group, widened by margin um on both sides, in dbu
proc port_window {positions margin} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set wide [expr {round($margin * $dbu)}]
    return [list [expr {[tcl::mathfunc::min {*}$positions] - $wide}] [expr {[tcl::mathfunc::max {*}$positions] + $wide}]]
}

# Lowest row above the rows that count port buffers of this width need
proc buffer_band {rows count width x0 x1} {
    set need [expr {$count * $width}]
    set room 0.0
    foreach row $rows {
        lassign $row y free
        if {$room >= $need} { return $y }
        foreach piece $free {
            set a [expr {max([lindex $piece 0], $x0)}]
            set b [expr {min([lindex $piece 1], $x1)}]
            if {$b > $a} { set room [expr {$room + $::port_buffer_density * ($b - $a)}] }
        }
    }
    error "no room for $count port buffers between $x0 and $x1"
}
