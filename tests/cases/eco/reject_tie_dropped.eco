# expect: u_host.u_revision.g_bit\[0\].u_high is left without a connection
break u_host.u_revision.g_bit[0].u_high L_HI
