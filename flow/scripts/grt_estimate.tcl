# Global-route parasitics with short nets estimated on their Steiner trees, and long
# nets' capacitance following the routing occupancy along them.
#
# The global-route estimate joins every pin to the centre of its routing cell, so a
# net inside one or two cells carries about twice its routed wire: route-15's nets
# under 10 um of routed length read 2.07 times their extracted capacitance and those
# of 10 to 25 um 1.31 times, while the placement (Steiner) estimate read 0.95 and
# 0.86 and the global route 1.02 and 0.97 over 50 um (runs/corr-3.rst). Each signal
# net whose pins span less than ::grt_short_net_um of half-perimeter is therefore
# estimated again from its Steiner tree, and every other net keeps its global route.
#
# A longer net's wire couples to its neighbours, so its capacitance per um grows with
# the share of the tracks that are used around it: on route-16 the estimate read up
# to 1.30 times the extracted capacitance in sparse routing cells and 0.79 times in
# crowded ones, layer by layer (runs/corr-4.rst). The lines fitted there are in
# ::grt_occupancy_file (make rc-occupancy-fit). Each such net keeps its global-route
# capacitance times the inverse of its layers' lines at the occupancy along it, and
# its global-route resistance; both are laid on its Steiner tree, since OpenROAD
# estimates a single net only on that tree.
#
# Repair keeps re-estimating the nets that it changes on their Steiner trees with the
# RC file's wire values, so its own view of a changed net is the plain one.

if {![info exists ::grt_short_net_um]} { set ::grt_short_net_um 30.0 }
if {![info exists ::grt_occupancy_file]} { set ::grt_occupancy_file flow/grt_occupancy.tcl }

# Layer and wire values of an RC file, as {layer {R C} ...} and {signal {R C} clock {R C}}
proc grt_rc_values {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set layers {}
    set wires {}
    foreach {line layer resistance capacitance} [regexp -all -inline \
        {(?n)^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)$} $text] {
        dict set layers $layer [list $resistance $capacitance]
    }
    foreach {line kind resistance capacitance} [regexp -all -inline \
        {(?n)^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)$} $text] {
        dict set wires $kind [list $resistance $capacitance]
    }
    if {![dict size $layers] || ![dict exists $wires signal]} {
        error "global-route parasitics: $path holds no layer or signal wire values"
    }
    return [list $layers $wires]
}

# Mean occupancy (usage over capacity) of the routing cells that a net's guides
# cover, for each layer, as a dict
proc grt_net_occupancy {net grid} {
    lassign $grid cells x0 y0 step nx ny
    set sums [dict create]
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        set name [$layer getName]
        set box [$guide getBox]
        set i0 [expr {max(0, ([$box xMin] - $x0) / $step)}]
        set i1 [expr {min($nx - 1, ([$box xMax] - $x0 - 1) / $step)}]
        set j0 [expr {max(0, ([$box yMin] - $y0) / $step)}]
        set j1 [expr {min($ny - 1, ([$box yMax] - $y0 - 1) / $step)}]
        for {set i $i0} {$i <= $i1} {incr i} {
            for {set j $j0} {$j <= $j1} {incr j} {
                set capacity [$cells getCapacity $layer $i $j]
                if {$capacity <= 0} continue
                dict lappend sums $name [expr {double([$cells getUsage $layer $i $j]) / $capacity}]
            }
        }
    }
    set occupancy [dict create]
    dict for {name values} $sums {
        dict set occupancy $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    return $occupancy
}

proc estimate_global_route_parasitics {} {
    if {![info exists ::grt_rc_file]} {
        if {![info exists ::env(LAYER_PARASITICS_FILE)]} { error "global-route parasitics: no RC file named" }
        set ::grt_rc_file $::env(LAYER_PARASITICS_FILE)
    }
    set use_occupancy [expr {$::grt_occupancy_file ne "none"}]
    if {$use_occupancy} {
        if {![file exists $::grt_occupancy_file]} {
            error "global-route parasitics: no occupancy lines in $::grt_occupancy_file"
        }
        unset -nocomplain ::grt_occupancy_lines
        source $::grt_occupancy_file
        if {![info exists ::grt_occupancy_lines] || ![dict size $::grt_occupancy_lines]} {
            error "global-route parasitics: $::grt_occupancy_file sets no ::grt_occupancy_lines"
        }
    }
    set block [ord::get_db_block]
    set limit [expr {round($::grt_short_net_um * [$block getDbUnitsPerMicron])}]
    set scene [lindex [sta::scenes] 0]
    lassign [grt_rc_values $::grt_rc_file] layer_rc wire_rc

    set short {}
    set long {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set sta_net [sta::find_net [$net getName]]
        if {$sta_net eq "NULL" || $sta_net eq ""} {
            error "global-route parasitics: net [$net getName] not found in the timing graph"
        }
        set box [$net getTermBBox]
        if {[$box dx] + [$box dy] < $limit} {
            lappend short $sta_net
        } else {
            lappend long $net $sta_net
        }
    }

    # Each layer's length of each long net, as the estimate sees it: the change of
    # its wire capacitance when that layer's capacitance alone is raised by a step
    if {$use_occupancy} {
        source $::grt_rc_file
        estimate_parasitics -global_routing
        foreach {net sta_net} $long { set base($sta_net) [$sta_net wire_capacitance $scene max] }
        set step 1.0e-3
        dict for {layer values} $layer_rc {
            lassign $values resistance capacitance
            set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance + $step}]
            estimate_parasitics -global_routing
            foreach {net sta_net} $long {
                set length [expr {([$sta_net wire_capacitance $scene max] - $base($sta_net)) * 1e12 / $step}]
                dict set lengths($sta_net) $layer [expr {max(0.0, $length)}]
            }
            set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
        }
    }
    source $::grt_rc_file
    estimate_parasitics -global_routing

    est::set_parasitics_src placement
    foreach sta_net $short { est::estimate_parasitic_net $sta_net }

    set scaled 0
    set factors {}
    if {$use_occupancy} {
        set cells [$block getGCellGrid]
        set xs [$cells getGridX]
        set ys [$cells getGridY]
        set grid [list $cells [lindex $xs 0] [lindex $ys 0] [expr {[lindex $xs 1] - [lindex $xs 0]}] \
            [llength $xs] [llength $ys]]
        lassign [dict get $wire_rc signal] wire_resistance wire_capacitance
        foreach {net sta_net} $long {
            set capacitance $base($sta_net)
            if {$capacitance <= 0.0} continue
            set occupancy [grt_net_occupancy $net $grid]
            # Capacitance of each layer divided by its line's ratio at the occupancy
            set weight 0.0
            set corrected 0.0
            set resistance 0.0
            dict for {layer length} $lengths($sta_net) {
                lassign [dict get $layer_rc $layer] layer_resistance layer_capacitance
                set part [expr {$length * $layer_capacitance}]
                set ratio 1.0
                if {[dict exists $::grt_occupancy_lines $layer] && [dict exists $occupancy $layer]} {
                    lassign [dict get $::grt_occupancy_lines $layer] mean slope centre
                    set ratio [expr {min(1.4, max(0.7, $mean + $slope * ([dict get $occupancy $layer] - $centre)))}]
                }
                set weight [expr {$weight + $part}]
                set corrected [expr {$corrected + $part / $ratio}]
                set resistance [expr {$resistance + $length * $layer_resistance}]
            }
            if {$weight <= 0.0} continue
            set factor [expr {$corrected / $weight}]
            # The Steiner tree's length, from its capacitance at the RC file's wire values
            set_wire_rc -signal -resistance $wire_resistance -capacitance $wire_capacitance
            est::estimate_parasitic_net $sta_net
            set tree [expr {[$sta_net wire_capacitance $scene max] * 1e12 / $wire_capacitance}]
            if {$tree <= 0.0} {
                error "global-route parasitics: net [$net getName] has no Steiner tree to carry its estimate"
            }
            set_wire_rc -signal -resistance [expr {$resistance / $tree}] \
                -capacitance [expr {$capacitance * 1e12 * $factor / $tree}]
            est::estimate_parasitic_net $sta_net
            lappend factors $factor
            incr scaled
        }
        source $::grt_rc_file
    }
    est::set_parasitics_src global_routing
    # The delay calculator keeps its results until told that the parasitics changed
    sta::delays_invalid
    puts "global-route parasitics: [llength $short] signal nets under $::grt_short_net_um um estimated on their Steiner trees"
    if {$use_occupancy} {
        set sorted [lsort -real $factors]
        puts [format "global-route parasitics: %d longer nets scaled by occupancy (%s), factors %.3f to %.3f, median %.3f" \
            $scaled $::grt_occupancy_file [lindex $sorted 0] [lindex $sorted end] [lindex $sorted [expr {[llength $sorted] / 2}]]]
    }
    return [llength $short]
}
