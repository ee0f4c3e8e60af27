set flow_tile [file dirname [info script]]

# PINS
source $flow_tile/pins.tcl

# SCAN
source $flow_tile/../common/scan_swap.tcl
