create_clock -name clk -period 8.70 [get_ports clk]
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SCAN CONTROLS
if {![info exists ::flow_scan_free]} {
    # Shift is off in functional use, so every flop loads its D input
    set_case_analysis 0 [get_ports scan_en]
    # Functional use keeps the reset synchronizers in the reset paths
    set_case_analysis 0 [get_ports test_mode]
}

# Scan ports are idle in functional use and get 40% of the clk period, as in shift
set scan_port_delay 3.48
source flow/constraints/cmd_interfaces.sdc
