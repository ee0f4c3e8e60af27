set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# DESIGN
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_NETLIST)
link_design mce_engine
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
read_sdc $::env(VIEWS_SDC)
if {[info commands at_mean_arrival] ne "" || [namespace exists ::clock_arrival]} {
  puts "VIEWS ERROR: $::env(VIEWS_SDC) loaded the clock arrival helper"
  exit 1
}

source [file join [file dirname [info script]] views_sdc_figures.tcl]
views_sdc_figures $out.figures
puts "VIEWS checked $::env(VIEWS_SDC) at the $corner corner"
