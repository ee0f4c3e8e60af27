// One step of the 32-bit xorshift generator with shifts 13, 17 and 5.
module mce_xorshift (
  input  logic [31:0] state,
  output logic [31:0] next_state
);

  logic [31:0] first;
  logic [31:0] second;

  assign first = state ^ (state << 13);
  assign second = first ^ (first >> 17);
  assign next_state = second ^ (second << 5);

endmodule
