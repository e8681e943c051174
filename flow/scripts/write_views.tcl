# Run from the repository root with VIEW_STEP (layout, constraints or model), VIEW_DB
# and VIEW_DIR, and VIEW_MODE and VIEW_CORNER where the step needs them
set step $::env(VIEW_STEP)
set out $::env(VIEW_DIR)
set work $out/work
set platform build/platform/ihp-sg13g2
file mkdir $work

proc fail {text} {
    puts "FAIL $text"
    exit 1
}

# One standard cell library and three SRAM views a corner
proc read_corner {platform corner} {
    set patterns [dict get {
        slow {*slow_1p08V_125C.lib}
        typ {*typ_1p20V_25C.lib}
        fast {*fast_1p32V_m40C.lib *fast_1p32V_m55C.lib}
    } $corner]
    set files {}
    foreach pattern $patterns { lappend files {*}[glob -nocomplain $platform/lib/$pattern] }
    if {[llength $files] != 4} { fail "input: [llength $files] $corner Liberty files in $platform/lib, 4 expected" }
    foreach file [lsort $files] { read_liberty $file }
}

# Physical cells carry no function: fill, decap, antenna diodes, taps and end caps
proc physical_masters {block} {
    set masters {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [string match *decap* [$master getName]]} {
            dict set masters [$master getName] 1
        }
    }
    return [lsort [dict keys $masters]]
}

set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "slow"}]
read_corner $platform [expr {$step eq "layout" ? "typ" : $corner}]
read_db $::env(VIEW_DB)
set block [ord::get_db_block]

# PARASITICS, ABSTRACT, NETLISTS
if {$step eq "layout"} {
    # The kit's extraction rules are nominal. The slow and fast SPEF scale the
    # capacitance as sign-off does, and adjust_rc scales the extracted values, not
    # the last scaled ones.
    foreach c {slow typ fast} { file delete $out/cmd_$c.spef }
    if {[info exists ::env(VIEW_ESTIMATE)]} {
        # Development on an unrouted database only, from the placement estimate
        source flow/layer_rc.tcl
        foreach c {slow typ fast} { estimate_parasitics -placement -spef_file $out/cmd_$c.spef }
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        foreach {c scale} {typ 1.0 slow 1.12 fast 0.88} {
            adjust_rc -cc_factor $scale -gndc_factor $scale
            write_spef $out/cmd_$c.spef
        }
    }
    # write_spef only notes a database without extraction data (RCX-0134)
    foreach c {slow typ fast} {
        if {![file isfile $out/cmd_$c.spef] || [file size $out/cmd_$c.spef] == 0} { fail "no parasitics written for $c" }
    }

    write_abstract_lef -bloat_occupied_layers $work/cmd.openroad.lef

    set physical [physical_masters $block]
    puts "physical cells left out of cmd.v: $physical"
    write_verilog -remove_cells $physical $out/cmd.v
    write_verilog $out/cmd_physical.v
    write_verilog -include_pwr_gnd $out/cmd_physical_pg.v
    exit
}

# CONSTRAINTS
# Each mode resolved at the slow corner, with its input driver
set sdc flow/constraints/cmd_$mode.sdc
if {![file isfile $sdc]} { fail "input: no constraints $sdc" }
set spef $out/cmd_$corner.spef
if {![file isfile $spef]} { fail "input: no parasitics $spef" }
read_spef $spef
set ::clock_tree_built 1

if {$step eq "constraints"} {
    read_sdc $sdc
    write_sdc -no_timestamp $out/cmd_$mode.sdc
    exit
}

# TIMING MODEL OF ONE MODE AND CORNER
# One corner a session, so that the fast model does not take the slow corner's
# delays, and no input driver, which the model would count into every arc. The
# model's figures are replaced by flat ones afterwards (fit_model.py).
set ::views_without_driver 1
read_sdc $sdc
set_propagated_clock [all_clocks]
# The model carries the insertion delay in its arcs, so the source latency is zero
set_clock_latency -source 0 [all_clocks]
set name [expr {$mode eq "func" ? "cmd_$corner" : "cmd_${mode}_$corner"}]
write_timing_model -library_name $name -cell_name cmd $work/$name.openroad.lib
