// Behavioral model of the kit's latch-based clock gate for RTL simulation.
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
