/^      propose_valid_q <= 1'b0;$/d
/^      propose_valid_q <= update;$/d
/^  \/\/ PIPELINE CLOCK GATES$/i\
  always_ff @(posedge core_clk) begin\
    propose_valid_q <= update;\
  end\

