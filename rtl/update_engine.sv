// Forgetting step of one hypothesis: difference, multiply by alpha, round, add and saturate.
module update_engine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,           // operands valid in this cycle
  input  logic [17:0] mean_now,        // mu
  input  logic [20:0] square_now,      // nu
  input  logic [17:0] mean_old,        // m
  input  logic [20:0] square_old,      // v
  input  logic [15:0] alpha,
  output logic [17:0] mean,            // four cycles after start, held
  output logic [20:0] square
);

  // OCCUPANCY
  logic [3:1] stage_valid;
  logic       busy;
  logic       engine_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 3'd0;
    end else begin
      stage_valid <= {stage_valid[2:1], start};
    end
  end

  assign busy = start | (|stage_valid);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (test_enable),
    .gated_clk   (engine_clk)
  );

  // DIFFERENCE
  logic signed [18:0] mean_difference;
  logic signed [21:0] square_difference;
  logic        [15:0] alpha_held;
  logic        [17:0] mean_base;
  logic        [20:0] square_base;

  always_ff @(posedge engine_clk) begin
    mean_difference   <= $signed({1'b0, mean_now}) - $signed({1'b0, mean_old});
    square_difference <= $signed({1'b0, square_now}) - $signed({1'b0, square_old});
    alpha_held        <= alpha;
    mean_base         <= mean_old;
    square_base       <= square_old;
  end

  // FORGETTING PRODUCTS
  // alpha * difference + 2^15 + old * 2^16, so that the shift below rounds to
  // nearest and the old moment is added inside the carry-save tree. One bit
  // of sign extension holds the sum.
  logic [35:0] mean_step_product;
  logic [38:0] square_step_product;

  pipelined_multiplier #(
    .A_WIDTH  (20),
    .B_WIDTH  (16),
    .A_SIGNED (1'b1),
    .STAGES   (2),
    .ADDEND   (64'd32768)
  ) u_mean_step (
    .clk     (engine_clk),
    .a       ({mean_difference[18], mean_difference}),
    .b       (alpha_held),
    .addend  ({2'd0, mean_base, 16'd0}),
    .product (mean_step_product)
  );

  pipelined_multiplier #(
    .A_WIDTH  (23),
    .B_WIDTH  (16),
    .A_SIGNED (1'b1),
    .STAGES   (2),
    .ADDEND   (64'd32768)
  ) u_square_step (
    .clk     (engine_clk),
    .a       ({square_difference[21], square_difference}),
    .b       (alpha_held),
    .addend  ({2'd0, square_base, 16'd0}),
    .product (square_step_product)
  );

  // SATURATE
  logic signed [19:0] mean_sum;
  logic signed [22:0] square_sum;

  assign mean_sum   = $signed(mean_step_product[35:16]);
  assign square_sum = $signed(square_step_product[38:16]);

  always_ff @(posedge engine_clk) begin
    if (stage_valid[3]) begin
      if (mean_sum < 0) begin
        mean <= 18'd0;
      end else if (mean_sum > 20'sd262143) begin
        mean <= 18'h3FFFF;
      end else begin
        mean <= mean_sum[17:0];
      end
      if (square_sum < 0) begin
        square <= 21'd0;
      end else if (square_sum > 23'sd2097151) begin
        square <= 21'h1FFFFF;
      end else begin
        square <= square_sum[20:0];
      end
    end
  end

endmodule
