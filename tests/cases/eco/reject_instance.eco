# expect: no instance named
break g_bank\[0\].u_bank.no_such_cell A
