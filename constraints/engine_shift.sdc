# CORE CLOCK
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# APB CLOCK
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

# MODE
# Scan shift: every register loads its chain input.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset synchronizers are bypassed, so the reset ports reach every register.
set_case_analysis 1 [get_ports test_mode]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# TRANSITIONS
# The same limit as in the functional mode, since the wires are the same.
set_max_transition 1.5 [current_design]

# STREAMS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

set stream_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast m_axis_tready}]
set stream_outputs [get_ports {s_axis_tready m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_input_delay {*}$core_outside -max 3.0 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs
set_output_delay {*}$core_outside -max 3.0 $stream_outputs
set_output_delay {*}$core_outside -min 0.0 $stream_outputs

# APB
set apb_outside [at_mean_arrival apb_clk]

set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 9.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 9.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# SCAN PORTS
# Chains 0 to 7 shift on core_clk and chain 8 on apb_clk. The tester has a
# quarter of the shift period on either side of the chain.
set core_chains {0 1 2 3 4 5 6 7}
set scan_core_inputs [get_ports [lmap chain $core_chains { string cat "scan_in\[$chain\]" }]]
set scan_core_outputs [get_ports [lmap chain $core_chains { string cat "scan_out\[$chain\]" }]]
set_input_delay {*}$core_outside -max 10.0 $scan_core_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_core_inputs
set_output_delay {*}$core_outside -max 10.0 $scan_core_outputs
set_output_delay {*}$core_outside -min 0.0 $scan_core_outputs
set_input_delay {*}$apb_outside -max 10.0 [get_ports {scan_in[8]}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb_outside -max 10.0 [get_ports {scan_out[8]}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {scan_out[8]}]

# APB TO CORE
# Shift never crosses domains, but the functional paths between the handshake
# registers stay in the netlist. They keep the bound of the functional mode.
set apb_held [get_cells {u_apb.request_q* u_apb.request_write_q* u_apb.request_address_q* u_apb.request_wdata_q*}]
set_max_delay 7.5 -ignore_clock_latency -from $apb_held -to [get_clocks core_clk]
# Hold needs no check across the handshake, which keeps the words still for two cycles.
set_false_path -hold -from $apb_held -to [get_clocks core_clk]

# CORE TO APB
# As above, for the acknowledge, the read data and the error.
set core_held [get_cells {u_apb.core_ack_q* u_apb.core_rdata_q* u_apb.core_error_q*}]
set_max_delay 7.5 -ignore_clock_latency -from $core_held -to [get_clocks apb_clk]
# Hold needs no check across the handshake, as above.
set_false_path -hold -from $core_held -to [get_clocks apb_clk]

# RESETS
# With the synchronizers bypassed both resets reach every register of their
# domain asynchronously, so they are bounded in time. Half the shift period
# covers a buffered tree across the die.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {core_rst_n apb_rst_n}]
# Resets are held still while the chains shift, so removal is not checked.
set_false_path -hold -from [get_ports {core_rst_n apb_rst_n}]
