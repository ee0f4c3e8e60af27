source [file join [file dirname [info script]] repair_refresh.tcl]
source [file join [file dirname [info script]] tile_antennas.tcl]
source [file join [file dirname [info script]] bank_hold_keep.tcl]
::bank_cells_up
::bank_checks off
