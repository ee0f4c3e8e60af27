# expect: cannot parse
make g_bank\[0\].u_bank.u_sram A_CLK
