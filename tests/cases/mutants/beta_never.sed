/u_beta_gate (/,/);/s/\.enable      (rd_valid)/.enable      (1'b0)/
