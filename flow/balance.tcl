# Group balance on the routed wires, ahead of hold repair
# The tree stage balances the four PCLK groups on global routes, whose
# estimate reads the trees below the group muxes 0.12 to 0.23 ns slow, by
# group, so the routed groups come out up to about 0.1 ns apart at the slow
# corner. This stage reads the group means from the extracted wires at the
# slow corner and puts buf_8 stages, like the tree stage's, between each
# early group's delay stages and its tree. Only a group more than 0.1 ns
# early gets stages, as many as bring it within half a stage of the latest.
# A group nearer than that stays: a stage of 0.106 ns then overshoots, and on
# the spare layout one such round after another took the spread from 0.064
# to 0.145 ns. No stage is taken away, so the latest group, and with it the
# insertion delay, stays as routed. A group that the tree stage left without
# delay stages is driven by its mux alone, and its first stage there makes
# it earlier, not later, since the buf_8 drives the tree faster than the
# mux. The next round measures it again. On such a group the MISO
# test gate hangs on the mux's own net, and it stays there, ahead of the
# trim stages as of the delay stages (flow/miso.tcl): behind two of them the
# MISO path in capture missed by 0.077 ns at the slow corner at 110 MHz.
# Hold repair follows in the next stages.
#
# On the same wires the video inputs' hold delay is then cut back to what
# the plan gives (below).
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
  set counts [lmap mean $means {expr {$target - $mean > 0.1 ? int(round(($target - $mean) / $step)) : 0}}]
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
      set loads {}
      foreach iterm [net_loads $tree_net] {
        if {[[$iterm getInst] getName] ne "miso_test_gate"} {
          lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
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

# Video input hold
# The repair stage pads the video inputs for hold on the placement estimate,
# which reads the west group's clock about 0.09 ns late at the fast corner,
# so the routed inputs can keep more hold than the plan's 0.29 ns. Extra
# delay cells cost the slow corner's setup about 2.3 times over, so on the
# extracted wires each input's last delay cells come off while the hold at
# the fast corner stays at 0.25 ns or more.
set vin_hold_target 0.25
proc data_early {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {![regexp {\(pclk \^\) r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
    error "balance: no PCLK arrival at [get_full_name $pin]"
  }
  return [expr {min($rise, $fall)}]
}
# The delay cells from a video input pad to its register, pad first, with
# the register. The gates on the way stay, and so do the router's antenna
# diodes. An input whose path branches is left as it is.
proc video_in_chain {pad} {
  set cells {}
  set net [[$pad findITerm p2c] getNet]
  while {1} {
    set loads {}
    foreach iterm [net_loads $net] {
      if {![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      return {}
    }
    set iterm [lindex $loads 0]
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^sg13g2_s?df} [$master getName]] && [[$iterm getMTerm] getName] eq "D"} {
      return [list $cells $inst]
    }
    if {[$master isSequential] || [$master getType] ne "CORE"} {
      return {}
    }
    if {[regexp {^sg13g2_dlygate} [$master getName]]} {
      lappend cells $inst
    }
    set net [output_net $inst]
  }
}

extract_routed
set removals {}
foreach pad [$block getInsts] {
  if {![regexp {^u_pad_vin_(data\d|valid|lsync|psync)$} [$pad getName]]} {
    continue
  }
  set chain [video_in_chain $pad]
  if {[llength $chain] == 0} {
    puts "balance: [$pad getName] branches before its register, left as it is"
    continue
  }
  lassign $chain cells flop
  set slack [get_property [get_pins [$flop getName]/D] slack_min]
  set before $slack
  set taken 0
  while {[llength $cells] > 0} {
    set last [lindex $cells end]
    set delay [expr {[data_early [get_pins [$last getName]/X] fast] - [data_early [get_pins [$last getName]/A] fast]}]
    if {$slack - $delay < $vin_hold_target} {
      break
    }
    lappend removals $last $flop
    set cells [lrange $cells 0 end-1]
    set slack [expr {$slack - $delay}]
    incr taken
  }
  puts [format "balance: %s hold %.3f ns at fast, %d of %d delay cells off, about %.3f ns left" \
    [$pad getName] $before $taken [expr {[llength $cells] + $taken}] $slack]
}
if {[llength $removals] > 0} {
  remove_fillers
  global_route -start_incremental
  set touched {}
  foreach {cell flop} $removals {
    set in_net [[$cell findITerm A] getNet]
    set out_net [output_net $cell]
    # the next cell or the register, and any antenna diode, move to the input
    set moved {}
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $cell} {
        lappend moved $iterm
        $iterm disconnect
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $out_net
    foreach iterm $moved {
      $iterm connect $in_net
    }
    lappend touched [$in_net getName]
  }
  # a chain that lost two cells lost the first one's input net with the second
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/balance_vin_drc.rpt -verbose 1
}
puts "balance: [expr {[llength $removals] / 2}] video input delay cells removed"
source $root/tools/hooks/wiring.tcl
check_antennas

save_stage balance

extract_routed
report_means final
report_timing_summary balance
report_clock_latency -digits 3 > $reports/balance_latency.rpt
report_checks -from [get_ports {vin_data* vin_valid vin_lsync vin_psync}] -path_delay min_max -group_path_count 20 \
  -endpoint_path_count 1 -format end -digits 3 > $reports/balance_vin.rpt
