create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_input_delay 4.0 -clock core_clk [get_ports {rd_* rd0_data* rd1_data* rd2_data*}]
set_output_delay 4.0 -clock core_clk [get_ports {wr_* rd_ready}]
# The output stage's registers lose their clock, so that their pins are
# unclocked beside those of the spare flops.
set_disable_timing [get_cells u_output_gate.u_gate]
