create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.26 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SCAN CONTROLS
# Every scan flop loads its SCD input, so the chains are the paths timed here
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers and hands every reset to the tester
set_case_analysis 1 [get_ports test_mode]
# The tester holds rst_n off while the chains shift
set_case_analysis 1 [get_ports rst_n]
# The tester holds ring_rst_n off while the chains shift
set_case_analysis 1 [get_ports ring_rst_n]

# Tester budget for scan_in and scan_out, 40% of the shift period
set scan_port_delay 16.0
source flow/constraints/cmd_interfaces.sdc
