# expect: is already on net
make g_bank\[0\].u_bank.u_sram A_CLK core_rst_n
