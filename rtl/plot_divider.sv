// Radix-4 divider giving the low sixteen bits of the quotient of a 48-bit dividend.
module plot_divider (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,             // allowed while idle or in the last step
  input  logic        long_division,    // upper 32 dividend bits not below the divisor
  input  logic [47:0] dividend,
  input  logic [31:0] divisor,          // held by the caller from the cycle after the load
  input  logic [33:0] divisor_triple,

  output logic        busy,
  output logic        last,             // the step in this cycle is the last one
  output logic [15:0] quotient
);

  logic [31:0] remainder;
  logic [47:0] bits;
  logic [4:0]  steps;

  // STEP
  // The digit comes from three compares, which resolve faster than the
  // borrows of full subtractions. The differences need only their low 32 bits.
  // Compares and differences are formed in quarters side by side and joined by
  // a short select chain, because the kit's adders and compares map to ripple
  // chains as long as their operands.
  function automatic logic at_least(input logic [33:0] a, input logic [33:0] b);
    logic high_greater, high_equal, low_at_least;
    high_greater = (a[33:25] > b[33:25]) | ((a[33:25] == b[33:25]) & (a[24:16] > b[24:16]));
    high_equal   = (a[33:25] == b[33:25]) & (a[24:16] == b[24:16]);
    low_at_least = (a[15:8] > b[15:8]) | ((a[15:8] == b[15:8]) & (a[7:0] >= b[7:0]));
    return high_greater | (high_equal & low_at_least);
  endfunction

  function automatic logic [31:0] difference(input logic [31:0] a, input logic [31:0] b);
    logic [8:0]  plain  [4];
    logic [8:0]  less   [4];        // a - b - 1, for a borrow from below
    logic        borrow [5];
    logic [31:0] result;
    borrow[0] = 1'b0;
    for (int q = 0; q < 4; q++) begin
      plain[q]      = {1'b0, a[8*q +: 8]} - {1'b0, b[8*q +: 8]};
      less[q]       = {1'b0, a[8*q +: 8]} + {1'b1, ~b[8*q +: 8]};
      result[8*q +: 8] = borrow[q] ? less[q][7:0] : plain[q][7:0];
      borrow[q + 1] = borrow[q] ? less[q][8] : plain[q][8];
    end
    return result;
  endfunction

  logic [33:0] trial;
  logic [33:0] divisor_double;
  logic        at_least_one;
  logic        at_least_two;
  logic        at_least_three;
  logic [1:0]  digit;
  logic [31:0] minus_one;
  logic [31:0] minus_two;
  logic [31:0] minus_three;
  logic [31:0] next_remainder;

  assign trial          = {remainder, bits[47:46]};
  assign divisor_double = {1'b0, divisor, 1'b0};
  assign at_least_one   = at_least(trial, {2'd0, divisor});
  assign at_least_two   = at_least(trial, divisor_double);
  assign at_least_three = at_least(trial, divisor_triple);
  assign minus_one      = difference(trial[31:0], divisor);
  assign minus_two      = difference(trial[31:0], divisor_double[31:0]);
  assign minus_three    = difference(trial[31:0], divisor_triple[31:0]);

  always_comb begin
    digit          = 2'd0;
    next_remainder = trial[31:0];
    if (at_least_three) begin
      digit          = 2'd3;
      next_remainder = minus_three;
    end else if (at_least_two) begin
      digit          = 2'd2;
      next_remainder = minus_two;
    end else if (at_least_one) begin
      digit          = 2'd1;
      next_remainder = minus_one;
    end
  end

  // LOAD AND SHIFT
  // Busy and last are kept in their own registers rather than decoded from
  // the step count, because they enable every register of the divider.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= 5'd0;
      busy  <= 1'b0;
      last  <= 1'b0;
    end else if (load) begin
      steps <= long_division ? 5'd24 : 5'd8;
      busy  <= 1'b1;
      last  <= 1'b0;
    end else if (busy) begin
      steps <= steps - 5'd1;
      busy  <= steps != 5'd1;
      last  <= steps == 5'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      remainder <= long_division ? 32'd0 : dividend[47:16];
      bits      <= long_division ? dividend : {dividend[15:0], 32'd0};
    end else if (busy) begin
      remainder <= next_remainder;
      bits      <= {bits[45:0], 2'd0};
    end
    if (busy) begin
      quotient <= {quotient[13:0], digit};
    end
  end

endmodule
