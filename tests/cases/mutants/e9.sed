/u_data_gate (/,/);/s/\.rst_n       (rst_n)/.rst_n       (~rst_n)/
