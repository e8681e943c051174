// Checks that no control output of the RTL is unknown after both resets.
`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_PERIOD = 8.70;
  localparam realtime RING_PERIOD = 50.0;
  localparam realtime RESET_TIME = 203.0;   // four ring_clk cycles, away from every edge
  localparam int      CYCLES = 500;         // clk cycles sampled after reset

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  initial begin
    #3.1;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // DESIGN
  // Data inputs stay unknown. Every other input is driven from time 0.
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  wire          mrd_ready;
  wire          mwr_valid;
  wire  [95:0]  mwr_data;
  wire          plot_valid;
  wire  [127:0] plot_data;
  wire  [7:0]   ring_out;
  wire          ring_out_frame;
  wire  [8:0]   scan_out;

  cmd dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (1'b0),
    .smp_sweep      (1'b0),
    .smp_data       (32'bx),
    .smp_azimuth    (12'bx),
    .smp_offset     (9'bx),
    .mrd_valid      (1'b0),
    .mrd_ready      (mrd_ready),
    .mrd_data       (96'bx),
    .mwr_valid      (mwr_valid),
    .mwr_ready      (1'b1),
    .mwr_data       (mwr_data),
    .plot_valid     (plot_valid),
    .plot_ready     (1'b1),
    .plot_data      (plot_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (9'd0),
    .scan_out       (scan_out)
  );

  initial begin
    #RESET_TIME;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
  end

  // SAMPLING
  // Each output is sampled on the falling edge of the clock that drives it.
  localparam int OUTPUTS = 6;
  localparam int MRD_READY = 0, MWR_VALID = 1, PLOT_VALID = 2, SCAN_OUT = 3, RING_OUT = 4, RING_OUT_FRAME = 5;

  string names [OUTPUTS] = '{"mrd_ready", "mwr_valid", "plot_valid", "scan_out", "ring_out", "ring_out_frame"};
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first_unknown [OUTPUTS];
  int    clk_cycle = 0;
  int    ring_cycle = 0;

  initial for (int index = 0; index < OUTPUTS; index++) begin
    samples[index] = 0;
    unknown[index] = 0;
    first_unknown[index] = -1;
  end

  task sample(int index, logic [8:0] value, int cycle);
    samples[index]++;
    if ($isunknown(value)) begin
      unknown[index]++;
      if (first_unknown[index] < 0) first_unknown[index] = cycle;
    end
  endtask

  always @(negedge clk) if (rst_n) begin
    sample(MRD_READY, {8'd0, mrd_ready}, clk_cycle);
    sample(MWR_VALID, {8'd0, mwr_valid}, clk_cycle);
    sample(PLOT_VALID, {8'd0, plot_valid}, clk_cycle);
    sample(SCAN_OUT, scan_out, clk_cycle);
    clk_cycle++;
    if (clk_cycle == CYCLES) report();
  end

  always @(negedge ring_clk) if (ring_rst_n) begin
    sample(RING_OUT, {1'b0, ring_out}, ring_cycle);
    sample(RING_OUT_FRAME, {8'd0, ring_out_frame}, ring_cycle);
    ring_cycle++;
  end

  // VERDICT
  function int unknown_bits(logic [127:0] value);
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < 128; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) unknown_bits++;
  endfunction

  int    passed = 0;
  int    failed = 0;
  string clock;

  task report();
    for (int index = 0; index < OUTPUTS; index++) begin
      clock = index >= RING_OUT ? "ring_clk" : "clk";
      if (samples[index] == 0) begin
        $display("FAIL %s: never sampled", names[index]);
        failed++;
      end else if (unknown[index] == 0) begin
        $display("PASS %s: known in all %0d %s cycles after reset", names[index], samples[index], clock);
        passed++;
      end else begin
        $display("FAIL %s: unknown in %0d of %0d %s cycles after reset, first in cycle %0d",
                 names[index], unknown[index], samples[index], clock, first_unknown[index]);
        failed++;
      end
    end
    $display("NOTE data outputs, not checked: %0d unknown bits in mwr_data and %0d in plot_data at the end",
             unknown_bits({32'd0, mwr_data}), unknown_bits(plot_data));
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
