# Run from the repository root with VIEW_STEP = extract or model, VIEW_DB, VIEW_DIR,
# and for model VIEW_CORNER and VIEW_LIBS
set step $::env(VIEW_STEP)
set out $::env(VIEW_DIR)
file mkdir $out

read_db $::env(VIEW_DB)

# EXTRACTION, LEF, NETLISTS
if {$step eq "extract"} {
    foreach lib [glob build/platform/ihp-sg13g2/lib/*typ_1p20V_25C.lib] { read_liberty $lib }
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file build/platform/ihp-sg13g2/rcx_patterns.rules
    write_spef $out/cmd.spef
    write_abstract_lef -bloat_occupied_layers $out/cmd.lef
    write_verilog $out/cmd.v
    write_verilog -include_pwr_gnd $out/cmd_pg.v
    exit
}

# SHIFT-MODE CONSTRAINTS, RESOLVED
if {$step eq "shift"} {
    foreach lib [glob build/platform/ihp-sg13g2/lib/*slow_1p08V_125C.lib] { read_liberty $lib }
    set ::clock_tree_built 1
    read_sdc flow/constraints/cmd_shift.sdc
    write_sdc -no_timestamp $out/cmd_shift.sdc
    exit
}

# TIMING MODEL OF ONE CORNER
# One corner a session, so that the fast model does not take the slow corner's delays
set corner $::env(VIEW_CORNER)
foreach lib $::env(VIEW_LIBS) { read_liberty $lib }
set ::clock_tree_built 1
set ::views_without_driver 1
read_sdc flow/constraints/cmd_func.sdc
read_spef $out/cmd.spef
set_propagated_clock [all_clocks]
# The model carries the insertion delay in its arcs, so the source latency is zero
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name cmd_$corner $out/cmd_$corner.lib
if {$corner eq "slow"} {
    write_sdc -no_timestamp $out/cmd_func.sdc
}
