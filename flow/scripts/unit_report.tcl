# Usage: UNIT_DB=placed.odb UNIT_OUT=folder
source [file join [file dirname [info script]] check_inputs.tcl]
source [file join [file dirname [info script]] port_procs.tcl]

set db_file [need_file [setting UNIT_DB] database]
set out_dir [setting UNIT_OUT]
# Nets with more pins than this (enables, resets, scan enable) join no unit to another
set fanout_limit [setting UNIT_FANOUT_LIMIT 24]
file mkdir $out_dir
set name [file rootname [file tail $db_file]]

read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in {CORE BLOCK}} { lappend cells $inst }
}
if {![llength $cells]} { fail "input: $db_file holds no cells" }

# SEEDS
# Synthesis keeps the hierarchical name of registers and SRAMs (u_label_table.run_fresh[1]),
# and gives logic cells and the flow's buffers numbers only
set unit [dict create]
foreach inst $cells {
    if {[regexp {^(u_[a-z0-9_]+)\.} [$inst getName] -> prefix]} { dict set unit $inst $prefix }
}
if {![dict size $unit]} { fail "input: no instance of $db_file carries a unit prefix" }
set seeds [dict size $unit]

# LOGIC BY CONNECTION
# A logic cell joins the unit of the nearest register it feeds, counted in cells, and
# what feeds no register joins the unit of the nearest cell that drives it
proc spread {forward} {
    global unit fanout_limit
    set frontier [dict keys $unit]
    while {[llength $frontier]} {
        set next {}
        foreach inst $frontier {
            set prefix [dict get $unit $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {CLOCK POWER GROUND RESET SCAN}} { continue }
                if {[$net getITermCount] > $fanout_limit} { continue }
                if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} { continue }
                foreach other [$net getITerms] {
                    if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} { continue }
                    set cell [$other getInst]
                    if {[dict exists $unit $cell]} { continue }
                    dict set unit $cell $prefix
                    lappend next $cell
                }
            }
        }
        set frontier $next
    }
}
spread 0
spread 1

# UNITS
set boxes [open $out_dir/$name.cells.tsv w]
set die [$block getDieArea]
puts $boxes [join [list die $dbu 0 [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \t]
foreach inst $cells {
    set prefix [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "none"}]
    set box [$inst getBBox]
    puts $boxes [join [list $prefix [$inst getName] [[$inst getMaster] isBlock] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
    if {[[$inst getMaster] isBlock]} {
        dict lappend anchors $prefix $box
        continue
    }
    lassign [port_center $inst] x y
    dict lappend xs $prefix $x
    dict lappend ys $prefix $y
    dict lappend members $prefix $inst
    dict incr area $prefix [expr {[$box getDX] * [$box getDY]}]
}
close $boxes

# A bus of pins joins the unit that holds most of its bits' port cells. Clock, reset
# and test pins reach every unit and join none.
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[regexp {^(clk|ring_clk|rst_n|ring_rst_n|scan_.*|test_mode)$} $port]} { continue }
    set inst [lindex [port_net_cells $bterm] 0]
    if {$inst eq "" || ![dict exists $unit $inst] || [$bterm getFirstPinPlacementStatus] eq "NONE"} { continue }
    regexp {^([^\[]+)} $port -> bus
    dict incr votes [list $bus [dict get $unit $inst]]
    dict lappend bus_pins $bus [$bterm getBBox]
}
foreach bus [dict keys $bus_pins] {
    set best {}
    dict for {key count} $votes {
        if {[lindex $key 0] eq $bus && ($best eq "" || $count > [dict get $votes $best])} { set best $key }
    }
    dict lappend anchors [lindex $best 1] {*}[dict get $bus_pins $bus]
}

proc percentile {values fraction} {
    set sorted [lsort -integer $values]
    return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

proc box_distance {x y box} {
    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
    return [expr {$dx + $dy}]
}

# Bounding box of all cells and of the middle 80% in each direction, in um. The
# reach is the median distance of a unit's cells from its nearest SRAM or pin.
set table [open $out_dir/$name.units.tsv w]
set columns {unit cells area_um2 x0 y0 x1 y1 x10 y10 x90 y90 centre_x centre_y sram_pins reach_um}
puts $table [join $columns \t]
set um [expr {1.0 / $dbu}]
foreach prefix [lsort [dict keys $members]] {
    set x [dict get $xs $prefix]
    set y [dict get $ys $prefix]
    set reach -
    set anchor_count 0
    if {[dict exists $anchors $prefix]} {
        set anchor_count [llength [dict get $anchors $prefix]]
        set distances {}
        foreach cell_x $x cell_y $y {
            lappend distances [tcl::mathfunc::min {*}[lmap box [dict get $anchors $prefix] { box_distance $cell_x $cell_y $box }]]
        }
        set reach [format %.0f [expr {[percentile $distances 0.5] * $um}]]
    }
    set row [list $prefix [llength $x] [format %.0f [expr {[dict get $area $prefix] * $um * $um}]]]
    foreach value [list [tcl::mathfunc::min {*}$x] [tcl::mathfunc::min {*}$y] [tcl::mathfunc::max {*}$x] [tcl::mathfunc::max {*}$y] \
        [percentile $x 0.1] [percentile $y 0.1] [percentile $x 0.9] [percentile $y 0.9] \
        [expr {double([tcl::mathop::+ {*}$x]) / [llength $x]}] [expr {double([tcl::mathop::+ {*}$y]) / [llength $y]}]] {
        lappend row [format %.0f [expr {$value * $um}]]
    }
    lappend row $anchor_count $reach
    puts $table [join $row \t]
}
close $table

puts "units of $db_file: $seeds named cells, [dict size $unit] of [llength $cells] cells in a unit"
set report [open $out_dir/$name.units.tsv]
puts [read $report]
close $report
exit
