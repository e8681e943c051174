// Multiplier split over two or three register stages, with a constant added in the last one.
module pipelined_multiplier #(
  parameter int          A_WIDTH  = 16,
  parameter int          B_WIDTH  = 16,
  parameter bit          A_SIGNED = 1'b0,
  parameter int          STAGES   = 2,
  parameter logic [63:0] ADDEND   = 64'd0
) (
  input  logic                       clk,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] product
);

  // B is cut into chunks. The first stage forms the chunk products, the last
  // adds them up, and with three stages the middle one adds them in pairs.
  localparam int PARTS         = (STAGES == 3) ? 4 : 2;
  localparam int CHUNK         = (B_WIDTH + PARTS - 1) / PARTS;
  localparam int PART_WIDTH    = A_WIDTH + CHUNK + 1;
  localparam int PAIR_WIDTH    = PART_WIDTH + CHUNK;
  localparam int PRODUCT_WIDTH = A_WIDTH + B_WIDTH;
  localparam int SUM_WIDTH     = A_WIDTH + PARTS * CHUNK + 1;

  logic signed [A_WIDTH:0]       a_extended;
  logic        [PARTS*CHUNK-1:0] b_extended;

  assign a_extended = {A_SIGNED ? a[A_WIDTH-1] : 1'b0, a};
  assign b_extended = {{(PARTS * CHUNK - B_WIDTH){1'b0}}, b};

  // CHUNK PRODUCTS
  logic signed [PART_WIDTH-1:0] part [PARTS];

  always_ff @(posedge clk) begin
    for (int i = 0; i < PARTS; i++) begin
      part[i] <= a_extended * $signed({1'b0, b_extended[i*CHUNK +: CHUNK]});
    end
  end

  // FINAL SUM
  logic signed [SUM_WIDTH-1:0] addend_signed;
  logic signed [SUM_WIDTH-1:0] sum;

  assign addend_signed = ADDEND[SUM_WIDTH-1:0];

  generate
    if (STAGES == 3) begin : g_three
      logic signed [PAIR_WIDTH-1:0] pair_low;
      logic signed [PAIR_WIDTH-1:0] pair_high;

      always_ff @(posedge clk) begin
        pair_low  <= PAIR_WIDTH'(part[0]) + (PAIR_WIDTH'(part[1]) <<< CHUNK);
        pair_high <= PAIR_WIDTH'(part[2]) + (PAIR_WIDTH'(part[3]) <<< CHUNK);
      end

      always_ff @(posedge clk) begin
        sum <= SUM_WIDTH'(pair_low) + (SUM_WIDTH'(pair_high) <<< (2 * CHUNK)) + addend_signed;
      end
    end else begin : g_two
      always_ff @(posedge clk) begin
        sum <= SUM_WIDTH'(part[0]) + (SUM_WIDTH'(part[1]) <<< CHUNK) + addend_signed;
      end
    end
  endgenerate

  assign product = sum[PRODUCT_WIDTH-1:0];

endmodule
