s/(read_done_q),/(read_enable_q),/
