// Clock gate with a test enable, on the kit's latch-based gate.
module mce_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // Open during reset, so that every register behind the gate sees a clock
  // edge while its reset is low, whatever state it started in
  logic gate_enable;

  assign gate_enable = enable | ~rst_n;

  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (gate_enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
