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
  assign at_least_one   = trial >= {2'd0, divisor};
  assign at_least_two   = trial >= divisor_double;
  assign at_least_three = trial >= divisor_triple;
  assign minus_one      = trial[31:0] - divisor;
  assign minus_two      = trial[31:0] - divisor_double[31:0];
  assign minus_three    = trial[31:0] - divisor_triple[31:0];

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
