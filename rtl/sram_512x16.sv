// Single-port 512 x 16 SRAM with a registered read port.
module sram_512x16 (
  input  logic        clk,
  input  logic        select,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [15:0] write_data,
  input  logic [15:0] write_mask,    // 1 = bit written
  output logic [15:0] read_data
);

  // MACRO
  logic [15:0] macro_read_data;

  RM_IHPSG13_1P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (select),
    .A_WEN       (select & write),
    .A_REN       (select & ~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_read_data),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (16'd0),
    .A_BIST_BM   (16'd0)
  );

  // READ CAPTURE
  // The capture register loads only in the cycle after a read, so the macro
  // output is never sampled after a write and read_data holds between reads.
  logic        read_issued;
  logic [15:0] read_data_held;

  always_ff @(posedge clk) begin
    read_issued <= select & ~write;
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data_held <= macro_read_data;
    end
  end

  assign read_data = read_data_held;

endmodule
