# Per-unit cell count of the first synthesis, run by yosys -c.
yosys -import

set engines $::env(UPDATE_ENGINES)
set report $::env(COUNT_REPORT)
set liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set files [split [string trim [exec python3 -c {import json; print("\n".join(json.load(open("design.json"))["files"]))}]] "\n"]
set units {sample_input detector accumulator map_prefetch threshold_unit map_update
           run_builder run_walker label_table feature_store plot_closer ring_node control_registers cmd}

# One synthesis for each unit, and the whole block last. The frontend flattens
# what it elaborates, so a unit is counted with everything inside it.
set table {}
foreach unit $units {
    design -reset
    read_liberty -lib $liberty
    foreach sram {512x64 512x32 512x16} {
        read_liberty -lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_${sram}_c2_bm_bist_slow_1p08V_125C.lib
    }
    set parameters {}
    if {$unit in {map_update cmd}} {
        set parameters [list -G UPDATE_ENGINES=$engines]
    }
    read_slang -top $unit {*}$parameters {*}$files
    synth -top $unit -flatten
    dfflibmap -liberty $liberty
    abc -liberty $liberty
    opt_clean -purge
    set unit_report [file dirname $report]/$unit.stat
    tee -q -o $unit_report stat -liberty $liberty
    set stat [read [open $unit_report]]
    regexp {(\d+)\s+\S+\s+cells} $stat -> cells
    set flops 0
    foreach {match count} [regexp -all -inline {(\d+)\s+\S+\s+sg13g2_s?df\w+} $stat] {
        incr flops $count
    }
    lappend table [format "%-18s %8d %8d" $unit $cells $flops]
}

set out [open $report w]
puts $out [format "%-18s %8s %8s" unit cells flops]
puts $out [join $table "\n"]
close $out
