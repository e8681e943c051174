// Two-flop synchronizer for a single level signal.
module sync_bit (
  input  logic clk,
  input  logic rst_n,
  input  logic data,
  output logic synced
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= data;
      stage2 <= stage1;
    end
  end

  assign synced = stage2;

endmodule
