/u_beta_gate (/,/);/s/\.rst_n       (rst_n)/.rst_n       (1'b1)/
