# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
# A bank read register or a network repeater drives each input across the engine,
# and each output sees one repeater pin with about 100 um of wire.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set row_inputs [get_ports {rd_* rd0_data* rd1_data* rd2_data*}]
set table_inputs [get_ports {beta_data* cfg_*}]
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set result_outputs [get_ports {wr_* de_*}]
set test_outputs [get_ports {scan_out*}]

set_input_delay {*}$outside -max 5.5 $row_inputs
set_input_delay {*}$outside -min 0.0 $row_inputs
set_input_delay {*}$outside -max 4.0 $table_inputs
set_input_delay {*}$outside -min 0.0 $table_inputs
set_input_delay {*}$outside -max 4.0 $test_inputs
set_input_delay {*}$outside -min 0.0 $test_inputs

set_output_delay {*}$outside -max 5.0 $result_outputs
set_output_delay {*}$outside -min 0.0 $result_outputs
set_output_delay {*}$outside -max 4.0 $test_outputs
set_output_delay {*}$outside -min 0.0 $test_outputs

# RESET
# core_rst_n is asserted asynchronously and released through the tile's own
# synchronizer, so it is bounded in time rather than timed against core_clk.
# Its input delay of 0 only marks the port as constrained. In test mode the
# reset reaches every register, and 5 ns leaves room for that tree.
set_input_delay {*}$outside 0.0 [get_ports core_rst_n]
set_max_delay 5.0 -ignore_clock_latency -from [get_ports core_rst_n]
# Removal is covered by the synchronizer, which releases on a clock edge.
set_false_path -hold -from [get_ports core_rst_n]
