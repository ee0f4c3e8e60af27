# expect: left with loads and no driver
break clkbuf_bank_g_bank_0_u_bank_u_sram X
