# expect: is not connected
break g_bank\[0\].u_bank.u_sram A_CLK
break g_bank\[0\].u_bank.u_sram A_CLK
