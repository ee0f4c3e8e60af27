# expect: has no pin
break g_bank\[0\].u_bank.u_sram NO_SUCH_PIN
