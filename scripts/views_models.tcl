set side $::env(VIEWS_SIDE)
source $::env(VIEWS_PORTS)

# DESIGN
if {$side eq "flat"} {
  source [file join [file dirname [info script]] views_flat.tcl]
} else {
  foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
  read_verilog $::env(VIEWS_TOP)
  link_design chip_top
}

# CONSTRAINTS
# Clocks, derates and output loads as the engine's constraints give them.
# The model's setup and hold arcs hold the derates already, but its clock to
# output arcs do not, so both sessions derate cell delays alike. Each port is
# timed from or to its own clock edge with no delay outside, so that a port's
# slack is the period less its arc.
set stream [open $::env(VIEWS_SDC) r]
foreach line [split [read $stream] "\n"] {
  set word [lindex [split [string trim $line]] 0]
  if {$word in {create_clock set_load set_timing_derate}} {
    eval $line
  }
}
close $stream
set_propagated_clock [all_clocks]

# The ports that stand under an exception in the layout's constraints, whose
# arcs the model writes without it.
set excepted {core_rst_n apb_rst_n scan_en test_mode}

set timed {}
dict for {name entry} $views_ports {
  lassign $entry direction clocks
  if {$name in $excepted || ![llength $clocks]} continue
  foreach clock $clocks {
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock -add_delay [get_ports $name]
    } else {
      set_output_delay 0 -clock $clock -add_delay [get_ports $name]
    }
  }
  lappend timed $name
}

if {$side eq "flat"} {
  views_parasitics
  views_annotation
}

# SLACK AT EACH PORT
set out [open $::env(VIEWS_OUT) w]
foreach name $timed {
  set port [get_ports $name]
  foreach path_side {max min} {
    if {[get_property $port direction] eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $path_side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $path_side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst none
    foreach end $ends {
      set slack [sta::time_sta_ui [$end slack]]
      if {$worst eq "none" || $slack < $worst} { set worst $slack }
    }
    if {$worst ne "none"} { set worst [format %.6f $worst] }
    puts $out "port $name $path_side $worst"
  }
}
foreach name $excepted { puts $out "excepted $name" }
close $out
puts "VIEWS $side: [llength $timed] ports timed"
