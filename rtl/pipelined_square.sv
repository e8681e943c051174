// Square of a 16-bit magnitude over two register stages.
module pipelined_square (
  input  logic        clk,
  input  logic [15:0] value,
  output logic [31:0] square
);

  // BYTE PRODUCTS
  // x^2 = h^2 2^16 + 2 h l 2^8 + l^2, with h and l the high and low bytes
  logic [15:0] high_square;
  logic [15:0] low_square;
  logic [15:0] byte_product;

  always_ff @(posedge clk) begin
    high_square <= value[15:8] * value[15:8];
    low_square  <= value[7:0] * value[7:0];
    byte_product       <= value[15:8] * value[7:0];
  end

  // SUM
  always_ff @(posedge clk) begin
    square <= {high_square, low_square} + {7'd0, byte_product, 9'd0};
  end

endmodule
