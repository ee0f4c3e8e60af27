# CORE CLOCK
create_clock -name core_clk -period 7.518 [get_ports core_clk]
set_clock_uncertainty -setup 0.225 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# PORTS
# scan_en and test_mode stay free here, so that placement and repair see the
# functional paths and the shift paths in one session.
source constraints/tile_ports.sdc
