// Techmap file of the accept check: a plain register becomes a wire, so
// that the stage behind it reads what the stage before it loads.
(* techmap_celltype = "$dff" *)
module _transparent_dff (CLK, D, Q);
  parameter WIDTH = 1;
  parameter CLK_POLARITY = 1'b1;
  input CLK;
  input [WIDTH-1:0] D;
  output [WIDTH-1:0] Q;
  assign Q = D;
endmodule
