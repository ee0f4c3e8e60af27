# OUTLINE
source [file join [file dirname [info script]] .. flow engine outline.tcl]

# PORT BUFFERS
# laypnr's repair may rebuild logic up to an input port and leave the port
# without its buffer, which sign-off fails (s_axis_tvalid did). Every port keeps
# its own.
set_opt_config -keep_port_buffers 1

# REVISION CELLS
source [file join [file dirname [info script]] .. flow engine revision_keep.tcl]
