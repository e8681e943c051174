# ELECTRICAL
# Timing views are written without the driver, which the model would count into every arc
if {![info exists ::views_without_driver]} {
    set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set clk_edge [at_mean_arrival clk]
set ring_clk_edge [at_mean_arrival ring_clk]

# CLK: SAMPLES
set_input_delay {*}$clk_edge -max 3.5 [get_ports smp_*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports smp_*]

# CLK: MAP READ
set_input_delay {*}$clk_edge -max 4.35 [get_ports -filter "direction == input" mrd_*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports -filter "direction == input" mrd_*]
set_output_delay {*}$clk_edge -max 4.35 [get_ports -filter "direction == output" mrd_*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports -filter "direction == output" mrd_*]

# CLK: MAP WRITE
set_input_delay {*}$clk_edge -max 4.35 [get_ports -filter "direction == input" mwr_*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports -filter "direction == input" mwr_*]
set_output_delay {*}$clk_edge -max 4.35 [get_ports -filter "direction == output" mwr_*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports -filter "direction == output" mwr_*]

# CLK: PLOTS
set_input_delay {*}$clk_edge -max 3.9 [get_ports -filter "direction == input" plot_*]
set_input_delay {*}$clk_edge -min 0.0 [get_ports -filter "direction == input" plot_*]
set_output_delay {*}$clk_edge -max 3.9 [get_ports -filter "direction == output" plot_*]
set_output_delay {*}$clk_edge -min 0.0 [get_ports -filter "direction == output" plot_*]

# CLK: SCAN CHAINS 0 TO 7
foreach chain {0 1 2 3 4 5 6 7} {
    set_input_delay {*}$clk_edge -max $scan_port_delay [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$clk_edge -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$clk_edge -max $scan_port_delay [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$clk_edge -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# RING_CLK: CONTROL RING
set_input_delay {*}$ring_clk_edge -max 20.0 [get_ports ring_in*]
set_input_delay {*}$ring_clk_edge -min 0.0 [get_ports ring_in*]
set_output_delay {*}$ring_clk_edge -max 20.0 [get_ports ring_out*]
set_output_delay {*}$ring_clk_edge -min 0.0 [get_ports ring_out*]

# RING_CLK: SCAN CHAIN 8
set_input_delay {*}$ring_clk_edge -max $scan_port_delay [get_ports {scan_in[8]}]
set_input_delay {*}$ring_clk_edge -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_clk_edge -max $scan_port_delay [get_ports {scan_out[8]}]
set_output_delay {*}$ring_clk_edge -min 0.0 [get_ports {scan_out[8]}]

# CROSSINGS
# clk and ring_clk are asynchronous. Every bit from clk to ring_clk lands in a two-flop
# synchronizer or a register held across the handshake, so one clk period bounds its skew.
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Every bit from ring_clk to clk is synchronized or held the same way, with the same bound
set_max_delay 8.70 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# A hold check from clk to the asynchronous ring_clk has no fixed edge pair to measure
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# A hold check from ring_clk to the asynchronous clk has no fixed edge pair to measure
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n change at any time and reach the reset synchronizers (every flop's
# reset with test_mode high). One clk period bounds the spread of the release.
set_max_delay 8.70 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# No clock launches the resets, so they have no hold edge
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
