# expect: u_host.u_revision.g_bit\[0\].u_low is left without a connection
break u_host.u_revision.g_bit[0].u_low L_LO
