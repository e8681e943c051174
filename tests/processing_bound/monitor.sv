  // PROCESSING BOUND PROBE
  // D counts from the first beat of the sweep after the processed one, for
  // sweeps that follow each other back to back.
  int probe_start [4096];
  bit probe_started [4096];
  int probe_d_max = -1;
  int probe_d_count = 0;
  int probe_spill_max [2] = '{0, 0};
  int probe_spill_runs [2] = '{0, 0};
  int probe_pend_max = 0;

  always @(posedge clk) begin
    int p;
    int n;
    if (dut.u_run_walker.sweep_start) begin
      probe_start[dut.u_run_walker.sweep_number] = cycle;
      probe_started[dut.u_run_walker.sweep_number] = 1;
      probe_started[(dut.u_run_walker.sweep_number + 2048) % 4096] = 0;
    end
    if (dut.u_label_table.end_of_sweep) begin
      p = dut.u_label_table.proc_sweep;
      if (probe_started[(p + 1) % 4096] && probe_started[p]
          && probe_start[(p + 1) % 4096] - probe_start[p] == 4096) begin
        probe_d_count++;
        if (cycle - probe_start[(p + 1) % 4096] > 2000)
          $display("PROBE D %0d cycles for the processing that ended at cycle %0d",
                   cycle - probe_start[(p + 1) % 4096], cycle);
        if (cycle - probe_start[(p + 1) % 4096] > probe_d_max) probe_d_max = cycle - probe_start[(p + 1) % 4096];
      end
    end
    if (dut.u_run_walker.pend_count > probe_pend_max) probe_pend_max = dut.u_run_walker.pend_count;
    for (int l = 0; l < 2; l++) begin
      n = 3 * dut.u_run_walker.put_word[l] + dut.u_run_walker.put_slot[l];
      if (n > probe_spill_max[l]) begin
        probe_spill_max[l] = n;
        probe_spill_runs[l] = dut.u_run_walker.written[l];
      end
    end
  end

  final begin
    $display("PROBE processing bound: %0d processings of back-to-back sweeps, largest D %0d cycles",
             probe_d_count, probe_d_max);
    $display("PROBE spill write queue: at most %0d merges", probe_pend_max);
    for (int l = 0; l < 2; l++)
      $display("PROBE list %0d: at most %0d spilled merges held, with %0d runs written",
               l, probe_spill_max[l], probe_spill_runs[l]);
  end
