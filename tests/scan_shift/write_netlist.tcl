# Usage: SCAN_DB=in.odb SCAN_NETLIST=out.v SCAN_TRACE=chains.txt [SCAN_CASE=case.tcl] openroad -exit write_netlist.tcl
read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# An optional case edits the database in memory before the netlist is written
if {[info exists ::env(SCAN_CASE)] && $::env(SCAN_CASE) ne ""} {
    source $::env(SCAN_CASE)
}

write_verilog $::env(SCAN_NETLIST)

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# CHAIN TRACE
# Walks from each scan_out port back to a scan_in port. Scan flops count one
# stage, lockup latches and buffers none, and inverters flip the polarity.
set trace [open $::env(SCAN_TRACE) w]
set failed 0
set index 0
while {[set out [$block findBTerm "scan_out\[$index\]"]] ne "NULL"} {
    set net [$out getNet]
    set flops 0
    set inverted 0
    set start ""
    set visited [dict create]
    while {1} {
        if {$net eq "NULL"} { set start "an unconnected pin"; break }
        set ports [lmap bterm [$net getBTerms] { $bterm getName }]
        set ports [lsearch -all -inline -exact -not $ports "scan_out\[$index\]"]
        if {[llength $ports]} { set start [lindex $ports 0]; break }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { set start "undriven net [$net getName]"; break }
        set inst [$driver getInst]
        if {[dict exists $visited [$inst getName]]} { set start "a loop at [$inst getName]"; break }
        dict set visited [$inst getName] 1
        set master [[$inst getMaster] getName]
        switch -glob $master {
            sg13g2_sdf* { incr flops; set input SCD }
            sg13g2_dll* { set input D }
            sg13g2_buf_* - sg13g2_dlygate* - sg13g2_dlyb* { set input A }
            sg13g2_inv_* { set input A; set inverted [expr {!$inverted}] }
            default { set start "cell [$inst getName] ($master)"; break }
        }
        set net [[$inst findITerm $input] getNet]
    }
    if {$start ne "scan_in\[$index\]"} {
        puts "FAIL chain $index: traced back from scan_out\[$index\] to $start, not scan_in\[$index\]"
        set failed 1
        set flops -1
    }
    puts $trace "chain $index $flops $inverted"
    puts [format "chain %d: %d flops%s" $index $flops [expr {$inverted ? ", inverted" : ""}]]
    incr index
}
close $trace
if {$index == 0} {
    puts "FAIL no scan_out ports in the database"
    set failed 1
}
if {$failed} { exit 1 }
