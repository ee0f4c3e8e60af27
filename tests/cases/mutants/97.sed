/^      accept_valid_q <= 1'b0;$/d
/^      accept_valid_q <= product_valid_q;$/d
/^  \/\/ PIPELINE CLOCK GATES$/i\
  always_ff @(posedge core_clk) begin\
    accept_valid_q <= product_valid_q;\
  end\

