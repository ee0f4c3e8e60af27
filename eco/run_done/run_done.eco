# Revision 1 on release 1.2: STATUS.RUN_DONE and ID revision 1

# NEW NETS
net eco_status_write
net eco_clear_n
net eco_run_done_n
net eco_run_done_d
net eco_run_done
net eco_read_n
net eco_read_hit_n
net eco_read_hit
net eco_read_mask

# STATUS WRITE
# The o21ai with B1 left tied high is a NOR of the write strobe's and the
# STATUS decode's complements.
break spare_f01_o21ai_1 A1
make spare_f01_o21ai_1 A1 net15401
break spare_f01_o21ai_1 A2
make spare_f01_o21ai_1 A2 _02463_
make spare_f01_o21ai_1 Y eco_status_write

# CLEAR, ACTIVE LOW
break spare_f01_nand2_2 A
make spare_f01_nand2_2 A eco_status_write
break spare_f01_nand2_2 B
make spare_f01_nand2_2 B net18434
make spare_f01_nand2_2 Y eco_clear_n

# NEXT STATE
# Set on the run end (record accepted and the run's last sweep or a stop),
# held while no clearing write comes. The NOR2 with B left tied low inverts.
break spare_f01_a22oi_1 A1
make spare_f01_a22oi_1 A1 _13990_
break spare_f01_a22oi_1 A2
make spare_f01_a22oi_1 A2 _14264_
break spare_f01_a22oi_1 B1
make spare_f01_a22oi_1 B1 eco_run_done
break spare_f01_a22oi_1 B2
make spare_f01_a22oi_1 B2 eco_clear_n
make spare_f01_a22oi_1 Y eco_run_done_n
break spare_f01_nor2_2 A
make spare_f01_nor2_2 A eco_run_done_n
make spare_f01_nor2_2 Y eco_run_done_d

# RUN_DONE REGISTER
break spare_f01_sdfrbpq_1 D
make spare_f01_sdfrbpq_1 D eco_run_done_d
break spare_f01_sdfrbpq_1 CLK
make spare_f01_sdfrbpq_1 CLK clknet_leaf_101_core_clk
break spare_f01_sdfrbpq_1 RESET_B
make spare_f01_sdfrbpq_1 RESET_B net19301
break spare_f01_sdfrbpq_1 SCE
make spare_f01_sdfrbpq_1 SCE net16043
make spare_f01_sdfrbpq_1 Q eco_run_done

# SCAN LINK
# Chain 2 runs perm_q[2][3] to perm_q[3][3]; the new register goes between.
break spare_f01_sdfrbpq_1 SCD
make spare_f01_sdfrbpq_1 SCD u_exchange.perm_q[2][3]
break u_exchange.perm_q[3][3]$_DFFE_PN0P_ SCD
make u_exchange.perm_q[3][3]$_DFFE_PN0P_ SCD eco_run_done

# READ DATA
# Bit 6 of the read data is the and3's output inverted, so the STATUS term
# masks one of its inputs: C becomes C and not (STATUS and RUN_DONE).
break spare_s04_inv_1 A
make spare_s04_inv_1 A _05986_
make spare_s04_inv_1 Y eco_read_n
break spare_s04_nand2_1 A
make spare_s04_nand2_1 A _05697_
break spare_s04_nand2_1 B
make spare_s04_nand2_1 B eco_run_done
make spare_s04_nand2_1 Y eco_read_hit_n
break spare_s22_inv_1 A
make spare_s22_inv_1 A eco_read_hit_n
make spare_s22_inv_1 Y eco_read_hit
break spare_s04_nor2_1 A
make spare_s04_nor2_1 A eco_read_n
break spare_s04_nor2_1 B
make spare_s04_nor2_1 B eco_read_hit
make spare_s04_nor2_1 Y eco_read_mask
break _18856_ C
make _18856_ C eco_read_mask

# REVISION 1
# ID bit 12 moves to the high tie cell, and the low one takes the high one's
# stub net, so that both stay in the netlist.
break u_host.u_revision.g_bit[0].u_low L_LO
break u_host.u_revision.g_bit[0].u_high L_HI
make u_host.u_revision.g_bit[0].u_high L_HI _06140_
make u_host.u_revision.g_bit[0].u_low L_LO _14342_
