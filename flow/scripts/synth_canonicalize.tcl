# ARRAYS TO FLIP-FLOPS
# The sign-off rtl check pairs registers by name. Left to synthesis, memory_share
# and opt_mem_widen join neighbouring words (u_plot_closer.queue_data, 4 x 128,
# becomes 2 x 256), and memory_map then names a flip-flop queue_data[1][3] that
# holds the RTL's queue_data[2][3].
yosys proc
yosys memory_collect
yosys memory_map
yosys opt_clean

# REGISTERS KEPT APART
# opt_merge would join equal registers of different units into one flip-flop
# named after one of them and driving the other's net
# (u_run_walker.eng_rd_list_delay[0] with u_feature_store.stage1[11]).
yosys setattr -set keep 1 {t:$*dff*} {t:$_*DFF*}
