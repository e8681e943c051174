// Shifts a pseudo-random pattern through every scan chain of the netlist at once.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int CHECKED = 256;          // cycles compared after the longest chain is full
  localparam int WINDOW = 64;            // cycles used to measure the delay of a failing chain
  localparam int MAX_CYCLES = 16384;
  localparam realtime PERIOD = 40.0;     // shift mode, 25 MHz on both clocks

  // CLOCKS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) ring_clk = ~ring_clk;

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire               mrd_ready;
  wire               mwr_valid;
  wire  [95:0]       mwr_data;
  wire               plot_valid;
  wire  [127:0]      plot_data;
  wire  [7:0]        ring_out;
  wire               ring_out_frame;

  cmd dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .smp_valid      (1'b0),
    .smp_sweep      (1'b0),
    .smp_data       (32'd0),
    .smp_azimuth    (12'd0),
    .smp_offset     (9'd0),
    .mrd_valid      (1'b0),
    .mrd_ready      (mrd_ready),
    .mrd_data       (96'd0),
    .mwr_valid      (mwr_valid),
    .mwr_ready      (1'b0),
    .mwr_data       (mwr_data),
    .plot_valid     (plot_valid),
    .plot_ready     (1'b0),
    .plot_data      (plot_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in        (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out       (ring_out),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // EXPECTED CHAINS
  int length [CHAINS];
  int inverted [CHAINS];
  int longest;
  int cycles;

  initial begin
    int value;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
        $display("FAIL chain %0d: no +length%0d given", chain, chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), value));
      inverted[chain] = value;
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + CHECKED;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains too long for the testbench: %0d cycles needed, %0d stored", cycles, MAX_CYCLES);
      $finish;
    end
  end

  // STIMULUS AND CAPTURE
  // Both happen on the falling edge, half a period away from every capture edge.
  logic [31:0] lfsr [CHAINS];
  logic        in_bits  [CHAINS][MAX_CYCLES];
  logic        out_bits [CHAINS][MAX_CYCLES];
  int          cycle = 0;

  initial for (int chain = 0; chain < CHAINS; chain++) lfsr[chain] = 32'h1234_5679 * (chain + 1);

  always @(negedge clk) begin
    if (cycle < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        out_bits[chain][cycle] = scan_out[chain];
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        in_bits[chain][cycle] = lfsr[chain][0];
        scan_in[chain] <= lfsr[chain][0];
      end
      cycle++;
      if (cycle == cycles) check();
    end
  end

  // CHECK
  // out_bits[t] must equal in_bits[t - length] once the chain is full.
  int   passed = 0;
  int   failed = 0;
  int   unknown;
  int   wrong;
  int   first;
  int   delay;
  int   matched;
  logic wanted;
  logic got;

  task check();
    for (int chain = 0; chain < CHAINS; chain++) begin
      unknown = 0;
      wrong = 0;
      first = -1;
      for (int at = length[chain]; at < cycles; at++) begin
        got = out_bits[chain][at];
        wanted = in_bits[chain][at - length[chain]] ^ (inverted[chain] != 0);
        if (got !== 1'b0 && got !== 1'b1) unknown++;
        else if (got !== wanted) wrong++;
        if (first < 0 && unknown + wrong > 0) first = at;
      end

      if (unknown == 0 && wrong == 0) begin
        $display("PASS chain %0d: scan_out follows scan_in by %0d cycles over %0d cycles",
                 chain, length[chain], cycles - length[chain]);
        passed++;
      end else begin
        delay = 0;
        for (int trial = 1; trial <= cycles - WINDOW && delay == 0; trial++) begin
          matched = 1;
          for (int at = cycles - WINDOW; at < cycles; at++) begin
            wanted = in_bits[chain][at - trial] ^ (inverted[chain] != 0);
            if (out_bits[chain][at] !== wanted) matched = 0;
          end
          if (matched) delay = trial;
        end
        if (delay > 0)
          $display("FAIL chain %0d: scan_out follows scan_in by %0d cycles, the chain has %0d flops",
                   chain, delay, length[chain]);
        else
          $display("FAIL chain %0d: scan_out has %0d wrong and %0d unknown bits from cycle %0d, and no delay up to %0d cycles matches",
                   chain, wrong, unknown, first, cycles - WINDOW);
        failed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  endtask

endmodule
