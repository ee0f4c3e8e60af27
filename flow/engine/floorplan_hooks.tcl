# PINS, THEN SCAN FLOPS
source [file join [file dirname [info script]] pins.tcl]
source [file join [file dirname [info script]] scan_swap.tcl]
