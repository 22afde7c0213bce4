# Group balance on the routed wires, ahead of hold repair
# The tree stage balances the four PCLK groups on global routes, which lay
# the trunk on Metal3 where the router lays it on wide Metal5, so the routed
# groups that tap the trunk further east arrive early (the east group 0.36 ns
# before the west group at the slow corner on the first 110 MHz layout).
# This stage reads the group means from the extracted wires at the slow
# corner and puts buf_8 stages, like the tree stage's, between each early
# group's delay stages and its tree, until each group lies within half a
# stage of the latest. No stage is taken away, so the latest group, and with
# it the insertion delay, stays as routed. Hold repair follows in the next
# stages.
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage route

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_layout_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/reports
file mkdir $reports

set muxes [group_muxes]

# The delay stages of a group, from its mux to its tree, and the net that
# feeds the tree below them
proc group_stages {mux group} {
  set stages {}
  set net [output_net $mux]
  while {1} {
    set next {}
    foreach iterm [net_loads $net] {
      if {[regexp "^group${group}_(delay|trim)" [[$iterm getInst] getName]]} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      error "balance: group $group net [$net getName] feeds [llength $next] delay stages"
    }
    lappend stages [lindex $next 0]
    set net [output_net [lindex $next 0]]
  }
  return [list $stages $net]
}

# Mean delay of one stage at the slow corner, output to output, over every
# group's stages
proc stage_delay {} {
  global muxes
  set steps {}
  foreach mux $muxes group {0 1 2 3} {
    set previous [get_pins [$mux getName]/X]
    foreach stage [lindex [group_stages $mux $group] 0] {
      set pin [get_pins [$stage getName]/X]
      lappend steps [expr {[clock_arrival $pin slow] - [clock_arrival $previous slow]}]
      set previous $pin
    }
  }
  if {[llength $steps] == 0} {
    error "balance: no delay stage to measure"
  }
  return [expr {[tcl::mathop::+ {*}$steps] / [llength $steps]}]
}

proc report_means {label} {
  global muxes
  foreach scene {slow fast} {
    set means [lmap mux $muxes {group_mean $mux $scene}]
    puts [format "balance: %s %s group means %s ns, spread %.3f ns" $label $scene \
      [join [lmap mean $means {format %.3f $mean}] /] \
      [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]]
  }
}

set added 0
for {set round 1} {$round <= 3} {incr round} {
  extract_routed
  report_means "round $round"
  set step [stage_delay]
  set means [lmap mux $muxes {group_mean $mux slow}]
  set target [tcl::mathfunc::max {*}$means]
  set counts [lmap mean $means {expr {int(round(($target - $mean) / $step))}}]
  puts [format "balance: round %d, stage %.3f ns at slow, stages to add %s" $round $step [join $counts /]]
  if {[tcl::mathfunc::max {*}$counts] == 0} {
    break
  }

  remove_fillers
  global_route -start_incremental
  set moving {}
  set touched {}
  foreach mux $muxes group {0 1 2 3} count $counts {
    for {set i 0} {$i < $count} {incr i} {
      lassign [group_stages $mux $group] stages tree_net
      set last [expr {[llength $stages] > 0 ? [lindex $stages end] : $mux}]
      lassign [inst_center $last] x y
      set loads [lmap iterm [net_loads $tree_net] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
      set held [$tree_net isDoNotTouch]
      $tree_net setDoNotTouch 0
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x [expr {$y + 3.78}]] \
        -buffer_name group${group}_trim -net_name group${group}_trim
      $tree_net setDoNotTouch $held
      set buffer [lindex [lindex [group_stages $mux $group] 0] end]
      $buffer setDoNotTouch 1
      lappend moving $buffer
      lappend touched $tree_net
      incr added
    }
  }
  foreach inst $moving {
    lassign [inst_center $inst] x y
    place_in_row $inst $x $y PLACED
  }
  legalize_only $moving
  global_connect
  foreach net [lsort -unique $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/balance_drc_$round.rpt -verbose 1
}
puts "balance: $added stages added"
source $root/tools/hooks/wiring.tcl
check_antennas

save_stage balance

extract_routed
report_means final
report_timing_summary balance
report_clock_latency -digits 3 > $reports/balance_latency.rpt
