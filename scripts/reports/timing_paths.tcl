# Slack and path records of one timing session, shared by the sessions on the
# sign-off run and on the hand-off views

proc tsv_row {file args} {
  puts $file [join [lmap word $args {string map {"\t" " " "\n" " "} $word}] "\t"]
}

proc in_ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

# Path reports in the sign-off run's format. The first report sets the
# format, and every later path end is printed in it.
proc path_format {} {
  report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 4 > /dev/null
}

proc append_path {report end} {
  sta::redirect_file_append_begin $report
  sta::report_path_end $end
  sta::redirect_file_end
}

# Every endpoint's worst path in each path group, as the sign-off run lists
# them, and the worst of these at each port with its path report. A path end
# lives only until the next search, so each one is reported before it. The
# ports' worst slacks are returned as a dictionary of port and side.
proc write_slacks {file report} {
  path_format
  set ports {}
  foreach port [concat [all_inputs] [all_outputs]] {
    dict set ports [get_full_name $port] 1
  }
  set index 0
  set port_slacks {}
  foreach side {max min} {
    set worst {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
      set slack [$end slack]
      set pin [get_full_name [$end pin]]
      set start [get_property $end startpoint]
      set start [expr {$start eq "NULL" ? "none" : [get_full_name $start]}]
      set port_end [dict exists $ports $pin]
      tsv_row $file slack $side [$end check_role] $port_end [in_ns $slack] $pin $start
      foreach name [list $pin $start] {
        if {[dict exists $ports $name] && (![dict exists $worst $name] || $slack < [lindex [dict get $worst $name] 0])} {
          dict set worst $name [list $slack $end $pin $start]
        }
      }
    }
    foreach name [lsort [dict keys $worst]] {
      lassign [dict get $worst $name] slack end pin start
      append_path $report $end
      tsv_row $file port $name $side [in_ns $slack] $pin $start $index
      dict set port_slacks $name $side $slack
      incr index
    }
    tsv_row $file worst $side [in_ns [sta::worst_slack_cmd $side]]
  }
  return $port_slacks
}
