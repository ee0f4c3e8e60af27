# expect: no net named
break g_bank\[0\].u_bank.u_sram A_CLK
make g_bank\[0\].u_bank.u_sram A_CLK no_such_net
