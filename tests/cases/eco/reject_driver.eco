# expect: is already driven by
break g_bank\[0\].u_bank.u_sram A_DOUT[0]
make g_bank\[0\].u_bank.u_sram A_DOUT[0] core_rst_n
