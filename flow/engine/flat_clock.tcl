# FLAT CLOCK ARRIVAL
# The routed engine with each tile's routed netlist in place of its timing view,
# each level on its own parasitics, at one corner.
set corner $::env(FLAT_CORNER)
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set bank_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$bank_corner.lib
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_ENGINE_NETLIST)
link_design -hier mce_engine

set ::clock_tree_built 1
read_sdc constraints/engine_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FLAT_ENGINE_SPEF)
foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} {
  read_spef -path $tile $::env(FLAT_TILE_SPEF)
}

# REGISTER CLOCK PINS
# Late and early arrival of the rising edge at every register of core_clk, in
# the engine and in the tiles
set out [open $::env(FLAT_OUT) w]
puts $out "pin\tlevel\tlate_ns\tearly_ns"
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  set level [expr {[string match u_tile* $name] ? [lindex [split $name /] 0] : "engine"}]
  puts $out "$name\t$level\t[get_property $pin arrival_max_rise]\t[get_property $pin arrival_min_rise]"
}
close $out
report_clock_skew -digits 3
