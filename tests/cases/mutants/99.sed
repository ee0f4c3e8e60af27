/u_product_gate (/,/);/s/\.rst_n       (rst_n)/.rst_n       (1'b0)/
