// Revision field of ID, set by the metal and via layers alone.
module mce_revision #(
  parameter logic [3:0] VALUE = 4'h0
) (
  output logic [3:0] revision
);

  // Each bit has a tie cell of either value, placed side by side. The bit's
  // net joins one of them, so a metal-only change can move it to the other.
  // Both cells are kept through synthesis and layout, and their outputs stay
  // opaque to synthesis, so that the ID read keeps its gates.
  for (genvar k = 0; k < 4; k++) begin : g_bit
    logic high;
    logic low;

    (* keep *) sg13g2_tiehi u_high (
      .L_HI (high)
    );

    (* keep *) sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign revision[k] = VALUE[k] ? high : low;
  end

endmodule
