set block [ord::get_db_block]
set db [ord::get_db]
set chains_clk $::env(SCAN_CHAINS_CLK)
set chains_ring_clk $::env(SCAN_CHAINS_RING_CLK)

source [file dirname [info script]]/scan_procs.tcl

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SCAN FLOPS BY CLOCK
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCE] eq "NULL" || [[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set source [clock_source [$inst findITerm CLK]]
    if {[lindex $source 0] ni {clk ring_clk}} {
        error "scan flop [$inst getName] is clocked from '$source', neither clk nor ring_clk"
    }
    dict lappend flops [lindex $source 0] [list $inst $source {*}[center $inst]]
}

# CHAIN ORDER
# Each clock's flops are split into horizontal bands of equal count. A chain runs
# east along the lower half of its band and back west along the upper half, so
# both ends lie near the scan ports on the west edge.
set chains {}
foreach {clock count} [list clk $chains_clk ring_clk $chains_ring_clk] {
    if {![dict exists $flops $clock]} { error "no scan flops on $clock" }
    set members [lsort -integer -index 3 [dict get $flops $clock]]
    set total [llength $members]
    for {set band 0} {$band < $count} {incr band} {
        set first [expr {$band * $total / $count}]
        set last [expr {($band + 1) * $total / $count - 1}]
        set slice [lrange $members $first $last]
        set middle [expr {[llength $slice] / 2}]
        set order [concat \
            [lsort -integer -index 2 [lrange $slice 0 [expr {$middle - 1}]]] \
            [lsort -integer -decreasing -index 2 [lrange $slice $middle end]]]

        # Rising-edge flops lead, so that no falling-edge flop feeds a rising-edge one of its clock
        set order [concat [lsearch -all -inline -index {1 1} $order rise] \
                          [lsearch -all -inline -index {1 1} $order fall]]

        set end [llength $order]
        while {$end > 0 && ![may_end_chain [lindex $order $end-1 0]]} { incr end -1 }
        if {$end == 0} { error "no flop on $clock may end a chain" }
        set order [concat [lreplace $order $end-1 $end-1] [list [lindex $order $end-1]]]
        lappend chains [list $clock $order]
    }
}

# STITCH
set scan_en [port_net scan_en]
set lockup_master [$db findMaster sg13g2_dllrq_1]
set tie_master [$db findMaster sg13g2_tiehi]
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set index 0
foreach chain $chains {
    lassign $chain clock order
    set previous [port_net "scan_in\[$index\]"]
    set previous_source [lindex $order 0 1]
    set previous_clock_net [[[lindex $order 0 0] findITerm CLK] getNet]
    set lockups 0
    foreach flop $order {
        lassign $flop inst source x y
        if {[lindex $source 0] ne [lindex $previous_source 0]} {
            # Lockup latch on the clock change, open while the launching clock is low
            set name "scan_lockup_${index}_$lockups"
            set latch [odb::dbInst_create $block $lockup_master $name]
            set tie [odb::dbInst_create $block $tie_master ${name}_tie]
            set tie_net [odb::dbNet_create $block ${name}_reset_b]
            set latch_net [odb::dbNet_create $block ${name}_q]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect $previous_clock_net
            [$latch findITerm Q] connect $latch_net
            foreach cell [list $latch $tie] {
                $cell setLocation $x $y
                $cell setPlacementStatus PLACED
            }
            set previous $latch_net
            incr lockups
        }
        [$inst findITerm SCE] connect $scan_en
        [$inst findITerm SCD] connect $previous
        set previous [[$inst findITerm Q] getNet]
        set previous_source $source
        set previous_clock_net [[$inst findITerm CLK] getNet]
    }

    # The RTL ties scan_out low. The tie goes and the port takes the last flop's Q.
    set out [$block findBTerm "scan_out\[$index\]"]
    set tied [$out getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set driver [$iterm getInst]
            if {![string match sg13g2_tie* [[$driver getMaster] getName]]} {
                error "scan_out\[$index\] is driven by [$driver getName], not a tie cell"
            }
            odb::dbInst_destroy $driver
        }
        $out disconnect
        odb::dbNet_destroy $tied
    }
    $out connect $previous

    set last [lindex $order end 0]
    puts $report [format "chain %d  %-8s  %5d flops  %d lockups  first %s  last %s" \
        $index $clock [llength $order] $lockups [[lindex $order 0 0] getName] [$last getName]]
    incr index
}
close $report
puts "Scan chains"
puts [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]
