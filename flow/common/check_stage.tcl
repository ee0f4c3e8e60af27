# DESIGN
foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set faults {}

# CONSTRAINTS THAT MATCH NOTHING
# Each pattern of a query in the constraint files must find an object.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query check_stage_$query
  proc $query {args} [string map [list QUERY $query] {
    set options [lrange $args 0 end-1]
    if {[llength $args] && "-of_objects" ni $options} {
      foreach pattern [lindex $args end] {
        if {![llength [check_stage_QUERY {*}$options $pattern]]} { lappend ::unmatched "QUERY $pattern" }
      }
    }
    return [check_stage_QUERY {*}$args]
  }]
}
read_sdc $::env(CHECK_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks} {
  rename $query {}
  rename check_stage_$query $query
}
foreach item $unmatched { lappend faults "constraint matches nothing: $item" }

# UNCONSTRAINED ENDPOINTS
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
set report $::env(CHECK_OUT).check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock > $report
set text [read [set channel [open $report]]]
close $channel
# Spare flops have their clock pins tied low until an ECO uses them, so they
# are listed as unclocked. A warning whose every item is a spare is dropped.
set warnings {}
set spares 0
foreach line [split $text "\n"] {
  if {[string match "Warning*" $line]} {
    lappend warnings [list [string trim $line] 0 0]
  } elseif {[llength $warnings] && [string match "  *" $line]} {
    lassign [lindex $warnings end] warning kept exempt
    if {[string match "spare_*" [string trim $line]]} {
      incr spares
      lset warnings end 2 [incr exempt]
    } else {
      lset warnings end 1 [incr kept]
    }
  }
}
foreach entry $warnings {
  lassign $entry warning kept exempt
  if {$kept || !$exempt} { lappend faults "constraints: $warning" }
}
puts "NOTE $spares spare cell pins exempt from the constraint warnings"

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro [$inst getName] leaves the core"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} continue
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {[catch {check_power_grid -net [$net getName] -fed_at_ports} message]} {
    lappend faults "supply [$net getName]: $message"
  }
}

# VERDICT
set log [open $::env(CHECK_OUT).faults.rpt w]
foreach fault $faults { puts $log $fault }
close $log
if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] { puts "FAULT $fault" }
  puts "CHECK FAIL: [llength $faults] faults, listed in $::env(CHECK_OUT).faults.rpt"
  exit 1
}
puts "CHECK PASS: constraints, macros and supplies of [file tail $::env(CHECK_ODB)]"
