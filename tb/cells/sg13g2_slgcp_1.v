// Behavioural model of the kit's clock gate for the project's own simulations.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always @(CLK or GATE or SCE) begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// Behavioural model of the kit's two-input mux, used by the reset synchronizer.
module sg13g2_mux2_1 (
  output X,
  input  A0,
  input  A1,
  input  S
);

  assign X = S ? A1 : A0;

endmodule
