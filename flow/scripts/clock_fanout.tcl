# CLOCK DRIVERS OVER THE FANOUT LIMIT
# Liberty's fanout limit of 8 holds on clock nets too, and the tree builder leaves
# some roots and delay buffers with more sinks. Such a buffer gets twins of its own
# size on its input net, and its sinks are shared out between them in strips along
# the wider side of their spread, each twin at the centre of its strip.
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} { continue }
        lappend sinks $iterm
    }
    return $sinks
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc split_clock_fanout {limit prefix} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set twins 0

    # A twin adds a load to the net above, so the nets are judged again until none is over
    for {set pass 0} {$pass < 4} {incr pass} {
        set over {}
        foreach net [$block getNets] {
            if {[$net getSigType] ne "CLOCK"} { continue }
            set driver [clock_driver $net]
            if {$driver eq "NULL"} { continue }
            set master [[$driver getInst] getMaster]
            if {[$master isBlock] || [$master getType] ne "CORE"} { continue }
            if {[llength [clock_sinks $net]] > $limit} { lappend over $net }
        }
        if {$over eq {}} { break }

        foreach net $over {
            set driver [clock_driver $net]
            set inst [$driver getInst]
            set input_net NULL
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set input_net [$iterm getNet]
                    set input_pin [[$iterm getMTerm] getName]
                }
            }
            if {$input_net eq "NULL"} { continue }
            set output_pin [[$driver getMTerm] getName]

            # Strips along the wider side of the sinks' bounding box
            set points {}
            foreach iterm [clock_sinks $net] {
                lassign [$iterm getAvgXY] found x y
                lappend points [list $x $y $iterm]
            }
            set xs [lsort -integer [lmap point $points { lindex $point 0 }]]
            set ys [lsort -integer [lmap point $points { lindex $point 1 }]]
            set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
            set points [lsort -integer -index $axis $points]
            set groups [expr {([llength $points] + $limit - 1) / $limit}]
            set size [expr {([llength $points] + $groups - 1) / $groups}]

            for {set group 1} {$group < $groups} {incr group} {
                set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
                set x 0
                set y 0
                foreach point $members {
                    set x [expr {$x + [lindex $point 0]}]
                    set y [expr {$y + [lindex $point 1]}]
                }
                set x [expr {$x / [llength $members]}]
                set y [expr {$y / [llength $members]}]

                set name ${prefix}_clock_twin_$twins
                set twin [odb::dbInst_create $block [$inst getMaster] $name]
                set twin_net [odb::dbNet_create $block ${name}_net]
                $twin_net setSigType CLOCK
                [$twin findITerm $input_pin] connect $input_net
                [$twin findITerm $output_pin] connect $twin_net
                foreach point $members {
                    set iterm [lindex $point 2]
                    $iterm disconnect
                    $iterm connect $twin_net
                }
                $twin setLocation $x $y
                $twin setPlacementStatus PLACED
                incr twins
            }
            puts [format "Clock fanout: %s split, %d sinks in %d strips" [$inst getName] [llength $points] $groups]
        }
    }
    if {$twins} { global_connect }
    puts "Clock fanout: $twins twins of clock buffers"
    return $twins
}

# SINKS ON BRANCH NETS
# The tree builder hangs a few registers on nets that also drive clock buffers,
# and such a pin sits at the end of the branch's longest wire (route-11: 154.6 ps
# at the typical corner on a 0.17 pF branch net, route-12: 180.9 ps). Each of them
# gets a clock buffer of its own at its pin, which puts it one level down, as
# deep as the registers of the neighbouring leaves.
proc buffer_branch_sinks {cell prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set buffers 0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} { continue }
        set driver [clock_driver $net]
        if {$driver eq "NULL" || [[[$driver getInst] getMaster] getType] ne "CORE"} { continue }
        set tree {}
        set others {}
        foreach iterm [clock_sinks $net] {
            set sink_master [[$iterm getInst] getMaster]
            if {[$sink_master isBlock]} { continue }
            if {[string match sg13g2_buf_* [$sink_master getName]]} {
                lappend tree $iterm
            } else {
                lappend others $iterm
            }
        }
        if {$tree eq {} || $others eq {}} { continue }

        foreach iterm $others {
            lassign [$iterm getAvgXY] found x y
            set name ${prefix}_clock_leaf_$buffers
            set buffer [odb::dbInst_create $block $master $name]
            set leaf_net [odb::dbNet_create $block ${name}_net]
            $leaf_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $leaf_net
            $iterm disconnect
            $iterm connect $leaf_net
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            incr buffers
        }
    }
    if {$buffers} { global_connect }
    puts "Clock fanout: $buffers sinks of branch nets on clock buffers of their own"
    return $buffers
}
