# Revision 1 on release 1.2: ID bit 12 moves from its low tie cell to its high one
break u_host.u_revision.g_bit\[0\].u_low L_LO
break u_host.u_revision.g_bit\[0\].u_high L_HI
make u_host.u_revision.g_bit\[0\].u_high L_HI _06140_
