set corner $::env(VIEWS_CORNER)
source $::env(VIEWS_PORTS)

# VIEWS
foreach lef $::env(VIEWS_LEFS) { read_lef $lef }
foreach lib $::env(VIEWS_LIBS) { read_liberty $lib }
read_verilog $::env(VIEWS_TOP)
link_design chip_top

set faults {}
set block [ord::get_db_block]
set engine [$block findInst u_engine]
if {$engine eq "NULL"} {
  puts "TOP ERROR: no engine instance after linking"
  exit 1
}
set master [$engine getMaster]
if {![$master isBlock]} {
  lappend faults "the engine's LEF macro is no block"
}

# FLOORPLAN
# The die leaves room for the host interface on the west and for the APB
# master on the north, where the engine's ports face.
set west 300.0
set north 200.0
set scale [$block getDbUnitsPerMicron]
set width [expr {[$master getWidth] / double($scale)}]
set height [expr {[$master getHeight] / double($scale)}]
initialize_floorplan -die_area [list 0 0 [expr {$width + $west}] [expr {$height + $north}]] \
  -core_area [list 0 0 [expr {$width + $west}] [expr {$height + $north}]] -site CoreSite
place_inst -name u_engine -origin [list $west 0] -orientation R0 -status FIRM
set box [$engine getBBox]
puts [format "TOP engine placed at (%.2f, %.2f) to (%.2f, %.2f) in a die of %.2f x %.2f um" \
  [expr {[$box xMin] / double($scale)}] [expr {[$box yMin] / double($scale)}] \
  [expr {[$box xMax] / double($scale)}] [expr {[$box yMax] / double($scale)}] \
  [expr {$width + $west}] [expr {$height + $north}]]

# PINS AND ARCS
# Every engine pin must stand in the LEF and in the Liberty model, and every
# one but these must have a timing arc.
set arcless {
  test_mode     "held still in every mode, false path in the layout's constraints"
  apb_paddr[0]  "byte address bit, not read"
  apb_paddr[1]  "byte address bit, not read"
}
set lib_cell [get_lib_cells -of_objects [get_cells u_engine]]
set counted 0
dict for {name entry} $views_ports {
  if {[$master findMTerm $name] eq "NULL"} {
    lappend faults "pin $name is not in the LEF"
  }
  if {[$lib_cell find_liberty_port $name] eq "NULL"} {
    lappend faults "pin $name is not in the Liberty model"
    continue
  }
  set pin [get_pins -quiet u_engine/$name]
  if {$pin eq ""} {
    lappend faults "pin $name is not linked"
    continue
  }
  if {$name in {core_clk apb_clk}} continue
  set arcs 0
  foreach edge [get_timing_edges -to $pin] {
    if {[$edge role] in {setup hold recovery removal "Reg Clk to Q" combinational}} { incr arcs }
  }
  if {$arcs == 0 && ![dict exists $arcless $name]} {
    lappend faults "pin $name has no timing arc"
  } elseif {$arcs > 0 && [dict exists $arcless $name]} {
    lappend faults "pin $name has $arcs arcs, where none were expected"
  }
  incr counted $arcs
}
puts "TOP pins: [dict size $views_ports] engine pins, [llength [$master getMTerms]] LEF pins, $counted arcs"

# BUDGETS
# The clocks, port delays, drivers, loads and derates of the engine's own
# constraints in this mode and corner, which name ports and clocks only. Each
# port delay is the budget outside the engine plus the clock's mean arrival
# inside it, which the model's arcs count from.
set stream [open $::env(VIEWS_SDC) r]
set command ""
foreach line [split [read $stream] "\n"] {
  append command $line "\n"
  if {![info complete $command] || [string index $line end] eq "\\"} continue
  set word [lindex [split [string trim $command]] 0]
  if {$word in {create_clock set_clock_uncertainty set_propagated_clock set_timing_derate
                set_input_delay set_output_delay set_driving_cell set_load}} {
    eval $command
  }
  set command ""
}
close $stream

# SLACK AT EACH PORT
# A port with arcs must meet its budget at setup and hold. The resets and
# scan_en have no budget in either mode, only a bound from the port in the
# layout's constraints, so their arcs are only required to exist.
set unbudgeted {core_rst_n apb_rst_n scan_en}
set worst {}
dict for {name entry} $views_ports {
  lassign $entry direction clocks
  if {![llength $clocks] || $name in $unbudgeted} continue
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from [get_ports $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to [get_ports $name] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $ends]} {
      lappend faults "port $name has no [expr {$side eq "max" ? "setup" : "hold"}] path against its budget"
      continue
    }
    set slack [tcl::mathfunc::min {*}[lmap end $ends { sta::time_sta_ui [$end slack] }]]
    set interface [expr {[string match apb_* $name] ? "APB" : [string match scan_* $name] ? "scan" : "streams"}]
    set group "$interface [expr {$side eq "max" ? "setup" : "hold"}]"
    if {![dict exists $worst $group] || $slack < [lindex [dict get $worst $group] 0]} {
      dict set worst $group [list $slack $name]
    }
    if {$slack < 0} {
      lappend faults [format "port %s misses its budget at %s by %.3f ns" $name \
        [expr {$side eq "max" ? "setup" : "hold"}] [expr {-$slack}]]
    }
  }
}
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] slack name
  puts [format "TOP %s %-13s worst slack %6.3f ns at %s" $corner $group $slack $name]
}

# VERDICT
foreach fault [lrange $faults 0 19] { puts "TOP FAIL: $fault" }
if {[llength $faults]} {
  puts "TOP FAIL: [llength $faults] faults at the $corner corner"
  exit 1
}
puts "TOP PASS: every pin found, every port with its arcs and within its budget at the $corner corner"
