// Behavioural model of the kit's latch-based clock gate
module sg13g2_slgcp_1 (
  input  GATE,
  input  SCE,
  input  CLK,
  output GCLK
);
  reg enable_latched;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
