// Reset synchronizer: asserts at once, releases two edges later, bypassed in test.
module mce_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // The bypass is one kit mux so that the asynchronous clears it drives cannot glitch
  sg13g2_mux2_1 u_bypass (
    .A0 (sync_q),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_out)
  );

endmodule
