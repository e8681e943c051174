# OpenRCX extraction in a session of its own, because the extraction reorders the
# router's wires in the database that it has loaded.
# The kit's rules are nominal. Each corner's SPEF scales the capacitance as sign-off
# does, 1.12 times at the slow corner and 0.88 times at the fast one. adjust_rc
# scales the extracted values, not the last scaled ones.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach {corner scale} {slow 1.12 fast 0.88} {
    adjust_rc -cc_factor $scale -gndc_factor $scale
    write_spef $::env(EXTRACT_PREFIX)_$corner.spef
}
