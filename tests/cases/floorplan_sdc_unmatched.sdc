# expect: read_sdc
# A budget names a port that the block does not have.
source flow/constraints/cmd_func.sdc
set_output_delay -clock clk -max 3.9 [get_ports plot_last]
