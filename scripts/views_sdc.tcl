set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_OUT)

# DESIGN
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# RECORDED COMMANDS
# Exceptions and case analysis are recorded as they are read, with their
# objects by name and the line of the source on which each ends, so that the
# written constraints can keep the reason that stands above each one.
set ::views_recorded {}

proc views_text {command words} {
  set text $command
  foreach word $words {
    set kinds {}
    foreach object $word {
      if {![regexp {^_[0-9a-f]+_p_(Pin|Instance|Port|Clock|Net)$} $object -> kind]} {
        set kinds {}
        break
      }
      dict lappend kinds $kind [get_full_name $object]
    }
    if {![dict size $kinds]} {
      append text " " [list $word]
      continue
    }
    set parts [lmap {kind names} $kinds {
      set query [dict get {Pin get_pins Instance get_cells Port get_ports Clock get_clocks Net get_nets} $kind]
      string cat {[} $query " {" [join [lsort -unique $names] " "] "}\]"
    }]
    append text " " [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[list [join $parts { }]\]"}]
  }
  return $text
}

foreach command {set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_disable_timing} {
  rename ::$command ::views_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    lappend ::views_recorded [list COMMAND [info script] $::sta::include_line [views_text COMMAND $args]]
    uplevel 1 [linsert $args 0 ::views_COMMAND]
  }]
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# WRITTEN CONSTRAINTS
write_sdc -digits 6 $out.raw.sdc

# LATENCY AT THE REFERENCE REGISTERS
# The port delays that count from a register's clock pin name it as their
# reference, and its rising arrival at this corner replaces it.
set stream [open $out.raw.sdc r]
set references {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} \
         $line -> kind clock pin]} {
    dict set references $pin $clock
  }
}
close $stream
if {![dict size $references]} {
  puts "VIEWS ERROR: no port delay counts from a register, so the clocks have no tree in this session"
  exit 1
}

sta::worst_slack_cmd max
set latency [open $out.latency w]
dict for {name clock} $references {
  set vertex [lindex [[get_pins $name] vertices] 0]
  foreach side {max min} {
    set paths [$vertex path_iterator rise $side]
    set found ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp "^\\S+ \\S+ \\S+ $clock \\^ \\(clock prop\\)" [$path tag]]} {
        set found [sta::time_sta_ui [$path arrival]]
      }
    }
    $paths finish
    if {$found eq ""} {
      puts "VIEWS ERROR: no rising $clock arrival ($side) at $name"
      exit 1
    }
    puts $latency [format "%s\t%s\t%s\t%.6f" $clock $name $side $found]
  }
}
close $latency

set recorded [open $out.recorded w]
foreach record $::views_recorded { puts $recorded [join $record \t] }
close $recorded

source [file join [file dirname [info script]] views_sdc_figures.tcl]
views_sdc_figures $out.figures
puts "VIEWS resolved [llength $::views_recorded] exceptions and case analyses at the $corner corner"
