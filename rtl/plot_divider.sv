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
  logic [33:0] trial;
  logic [34:0] minus_one;
  logic [34:0] minus_two;
  logic [34:0] minus_three;
  logic [1:0]  digit;
  logic [31:0] next_remainder;

  // The trial subtractions are split in two halves with a carry select,
  // because a single 35-bit borrow chain does not fit the cycle.
  function automatic logic [34:0] difference(input logic [34:0] minuend, input logic [34:0] subtrahend);
    logic [17:0] low;
    logic [17:0] high_borrow;
    logic [17:0] high_clear;
    low         = {1'b0, minuend[16:0]} - {1'b0, subtrahend[16:0]};
    high_clear  = minuend[34:17] - subtrahend[34:17];
    high_borrow = minuend[34:17] + ~subtrahend[34:17];
    return {low[17] ? high_borrow : high_clear, low[16:0]};
  endfunction

  assign trial       = {remainder, bits[47:46]};
  assign minus_one   = difference({1'b0, trial}, {3'd0, divisor});
  assign minus_two   = difference({1'b0, trial}, {2'd0, divisor, 1'b0});
  assign minus_three = difference({1'b0, trial}, {1'b0, divisor_triple});

  always_comb begin
    if (!minus_three[34]) begin
      digit          = 2'd3;
      next_remainder = minus_three[31:0];
    end else if (!minus_two[34]) begin
      digit          = 2'd2;
      next_remainder = minus_two[31:0];
    end else if (!minus_one[34]) begin
      digit          = 2'd1;
      next_remainder = minus_one[31:0];
    end else begin
      digit          = 2'd0;
      next_remainder = trial[31:0];
    end
  end

  assign busy = steps != 5'd0;
  assign last = steps == 5'd1;

  // LOAD AND SHIFT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps <= 5'd0;
    end else if (load) begin
      steps <= long_division ? 5'd24 : 5'd8;
    end else if (busy) begin
      steps <= steps - 5'd1;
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
