// Model of the kit's clock gate for the scan shift simulation.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  SCE,
  input  CLK
);

  // The enable is caught while the clock is low.
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK) enable = GATE | SCE;

  assign GCLK = CLK & enable;

endmodule
