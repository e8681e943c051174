{
 "top": "cmd",
 "files": [
  "rtl/sram_512x64.sv",
  "rtl/sram_512x32.sv",
  "rtl/sram_512x16.sv",
  "rtl/clock_gate.sv",
  "rtl/sync_bit.sv",
  "rtl/reset_sync.sv",
  "rtl/pipelined_square.sv",
  "rtl/pipelined_multiplier.sv",
  "rtl/update_engine.sv",
  "rtl/sample_input.sv",
  "rtl/detector.sv",
  "rtl/accumulator.sv",
  "rtl/map_prefetch.sv",
  "rtl/threshold_unit.sv",
  "rtl/map_update.sv",
  "rtl/merge_queue.sv",
  "rtl/run_builder.sv",
  "rtl/run_walker.sv",
  "rtl/label_table.sv",
  "rtl/feature_store.sv",
  "rtl/plot_divider.sv",
  "rtl/plot_closer.sv",
  "rtl/ring_node.sv",
  "rtl/control_registers.sv",
  "rtl/cmd.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 8.7,
   "target_ns": 8.7
  },
  {
   "port": "ring_clk",
   "period_ns": 50.0,
   "target_ns": 50.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "ring_rst_n",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "cmd_tb",
  "files": [
   "tb/cmd_model.sv",
   "tb/cmd_tb.sv"
  ],
  "inc": [],
  "data": [],
  "seconds": 40,
  "plusargs": [
   "+test=workload",
   "+test=resets",
   "+test=rows",
   "+test=stall",
   "+test=offsets",
   "+test=runs",
   "+test=centroid",
   "+test=status",
   "+test=bridge",
   "+test=labels",
   "+test=pairs",
   "+test=nesting"
  ]
 },
 "spec": "doc/plan.rst",
 "model": "tb/cmd_model.sv",
 "macros": [
  "RM_IHPSG13_1P_512x64_c2_bm_bist",
  "RM_IHPSG13_1P_512x32_c2_bm_bist",
  "RM_IHPSG13_1P_512x16_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/config.mk",
  "sdc": [
   "flow/constraints/cmd_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_sweep_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
