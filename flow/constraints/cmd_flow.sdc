# The flow repairs shift and functional paths in one pass, so the scan controls
# are left free here. Sign-off holds them by case analysis in each mode.
set ::flow_scan_free 1
source flow/constraints/cmd_func.sdc

# SCAN CONTROLS
set_input_delay {*}[at_mean_arrival clk] -max 0.0 [get_ports {scan_en test_mode}]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {scan_en test_mode}]
