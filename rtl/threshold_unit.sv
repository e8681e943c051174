// Shape index, table factor and the two thresholds of each map word taken.
module threshold_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_valid,         // at most every other cycle
  input  logic [2:0]  word_tag,
  input  logic [95:0] word,
  output logic [5:0]  shape_index_a,      // slow hypothesis
  output logic [5:0]  shape_index_b,      // fast hypothesis
  input  logic [15:0] shape_factor_a,
  input  logic [15:0] shape_factor_b,
  output logic        result_valid,       // six cycles after word_valid
  output logic [2:0]  result_tag,
  output logic [31:0] result_thresholds   // slow in 15:0, fast in 31:16
);

  // LOG CODE
  // L(x) = 8 p + f, p the position of the leading one and f the three bits
  // below it, padded with zeros. L(0) = 0.
  function automatic logic [7:0] log_code(input logic [20:0] x);
    logic [4:0]  position;
    logic [23:0] padded;
    position = 5'd0;
    for (int i = 0; i < 21; i++) begin
      if (x[i]) begin
        position = 5'(i);
      end
    end
    padded = {x, 3'b000};
    return {position, padded[position +: 3]};
  endfunction

  // SHAPE INDEX
  // index = clamp(L(square) + 120 - 2 L(mean), 0, 63)
  function automatic logic [5:0] shape_index(input logic [7:0] log_square, input logic [7:0] log_mean);
    logic signed [10:0] index;
    index = $signed({3'd0, log_square}) + 11'sd120 - $signed({2'd0, log_mean, 1'b0});
    if (index < 0) begin
      return 6'd0;
    end else if (index > 63) begin
      return 6'd63;
    end
    return index[5:0];
  endfunction

  // STAGE 1
  logic        s1_valid;
  logic [2:0]  s1_tag;
  logic        s1_init;
  logic [17:0] s1_mean_slow;
  logic [17:0] s1_mean_fast;
  logic [7:0]  s1_log_square_slow;
  logic [7:0]  s1_log_mean_slow;
  logic [7:0]  s1_log_square_fast;
  logic [7:0]  s1_log_mean_fast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= word_valid;
    end
  end

  // Stage 1 loads in every cycle, so that the late take decision of the
  // prefetch drives only s1_valid. Its contents are used only when s1_valid
  // is high. The later stages hold their word until the next one, because
  // the fast hypothesis uses the table factor a cycle after the slow one.
  always_ff @(posedge clk) begin
    s1_tag             <= word_tag;
    s1_init            <= word[13];
    s1_mean_slow       <= word[35:18];
    s1_mean_fast       <= word[74:57];
    s1_log_square_slow <= log_code(word[56:36]);
    s1_log_mean_slow   <= log_code({3'd0, word[35:18]});
    s1_log_square_fast <= log_code(word[95:75]);
    s1_log_mean_fast   <= log_code({3'd0, word[74:57]});
  end

  // STAGE 2, TABLE LOOKUP
  logic        s2_valid;
  logic [2:0]  s2_tag;
  logic        s2_init;
  logic [17:0] s2_mean_slow;
  logic [17:0] s2_mean_fast;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid      <= 1'b0;
      shape_index_a <= 6'd0;
      shape_index_b <= 6'd0;
    end else begin
      s2_valid      <= s1_valid;
      if (s1_valid) begin
        shape_index_a <= shape_index(s1_log_square_slow, s1_log_mean_slow);
        shape_index_b <= shape_index(s1_log_square_fast, s1_log_mean_fast);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) begin
      s2_tag       <= s1_tag;
      s2_init      <= s1_init;
      s2_mean_slow <= s1_mean_slow;
      s2_mean_fast <= s1_mean_fast;
    end
  end

  // STAGE 3, FACTORS ARRIVE
  // One multiplier serves both hypotheses, slow in the cycle the factors
  // arrive and fast in the next, so a word may follow only every other cycle.
  logic        s3_valid;
  logic        s4_valid;
  logic [2:0]  s3_tag;
  logic        s3_init;
  logic [17:0] s3_mean_slow;
  logic [17:0] s3_mean_fast;
  logic [17:0] product_mean;
  logic [15:0] product_factor;
  logic        fast_turn;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  // A copy of s4_valid that steers only the multiplier operands. It needs no
  // reset, because a product is used only behind s5_valid.
  always_ff @(posedge clk) begin
    fast_turn <= s3_valid;
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      s3_tag       <= s2_tag;
      s3_init      <= s2_init;
      s3_mean_slow <= s2_mean_slow;
      s3_mean_fast <= s2_mean_fast;
    end
  end

  assign product_mean   = fast_turn ? s3_mean_fast : s3_mean_slow;
  assign product_factor = fast_turn ? shape_factor_b : shape_factor_a;

  // THRESHOLD PRODUCTS
  logic [33:0] product;

  pipelined_multiplier #(
    .A_WIDTH (18),
    .B_WIDTH (16),
    .STAGES  (2)
  ) u_product (
    .clk     (clk),
    .a       (product_mean),
    .b       (product_factor),
    .addend  ('0),
    .product (product)
  );

  // SATURATION
  // thr = min((m * SHAPE) >> 10, 65535), and 65535 for a word without moments
  logic        s5_valid;
  logic [2:0]  s5_tag;
  logic        s5_init;
  logic [15:0] threshold_now;
  logic [15:0] threshold_slow;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_valid     <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      s5_valid     <= s4_valid;
      result_valid <= s5_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_valid) begin
      s5_tag  <= s3_tag;
      s5_init <= s3_init;
    end
  end

  assign threshold_now = (~s5_init | (|product[33:26])) ? 16'hFFFF : product[25:10];

  always_ff @(posedge clk) begin
    if (s5_valid) begin
      threshold_slow <= threshold_now;
    end
  end

  assign result_tag        = s5_tag;
  assign result_thresholds = {threshold_now, threshold_slow};

endmodule
