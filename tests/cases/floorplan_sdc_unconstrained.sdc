# expect: unconstrained
# The plot outputs lose their budget.
source flow/constraints/cmd_func.sdc
unset_output_delay -clock clk [get_ports plot_data*]
