# CORE CLOCK
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# MODE
# Functional mode: scan shift and the reset bypass are off.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# PORTS
source constraints/tile_ports.sdc
