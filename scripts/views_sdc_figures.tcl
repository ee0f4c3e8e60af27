# COMMANDS, CLOCKS AND SLACK OF A SESSION
proc views_sdc_figures {path} {
  set written [file rootname $path].written.sdc
  write_sdc -digits 6 $written

  # COMMANDS AS WRITTEN
  set counts {}
  set command ""
  set stream [open $written r]
  while {[gets $stream line] >= 0} {
    append command $line
    if {[string index $line end] eq "\\"} continue
    set word [lindex [split [string trim $command]] 0]
    set command ""
    if {$word eq "" || [string index $word 0] eq "#"} continue
    dict incr counts $word
  }
  close $stream

  set out [open $path w]
  dict for {word count} $counts { puts $out "count $word $count" }
  puts $out "clocks [llength [all_clocks]] [lsort [lmap clock [all_clocks] { get_name $clock }]]"

  # SLACK
  foreach side {max min} {
    puts $out [format "worst %s %.6f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    puts $out [format "total %s %.6f" $side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
  }

  # PORTS
  # A port with no constrained path through it prints none.
  # The supply ports exist only in a session that reads the database.
  foreach port [lsort -command views_by_name [get_ports *]] {
    set name [get_full_name $port]
    if {$name in {VDD VSS}} continue
    set direction [get_property $port direction]
    foreach side {max min} {
      if {$direction eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      set worst none
      foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
      }
      if {$worst ne "none"} { set worst [format %.6f $worst] }
      puts $out "port $name $side $worst"
    }
  }
  close $out
}

proc views_by_name {first second} {
  string compare [get_full_name $first] [get_full_name $second]
}
