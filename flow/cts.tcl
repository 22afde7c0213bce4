# Clock trees below the group muxes, the SPI mux and the clock gates, balanced group to group
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage place

set block [ord::get_db_block]
set db [ord::get_db]
load_constraints
set_parasitics
set_layout_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/reports
file mkdir $reports

# The eight retiming flops and two delay-line inputs would give the tclk pad
# ten loads against the fanout limit of 8, so the flops get a buffer of
# their own beside them.
set tclk [pad_net u_pad_tclk p2c]
set retime_pins {}
foreach iterm [net_loads $tclk] {
  if {[string match scan_out_retime_* [[$iterm getInst] getName]]} {
    lappend retime_pins [get_pins [[$iterm getInst] getName]/CLK]
  }
}
insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $retime_pins -buffer_name scan_out_clk_buf -net_name scan_out_clk

# tree roots
set muxes [group_muxes]
set group_roots {}
set gated_roots {}
foreach mux [concat $muxes [list [spi_mux]]] {
  set net [output_net $mux]
  lappend group_roots [$net getName]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_s?lgcp} [[$inst getMaster] getName]]} {
      lappend gated_roots [[output_net $inst] getName]
    }
  }
}
puts "cts: [llength $group_roots] mux roots, [llength $gated_roots] clock gate roots"

# The gated branches are built first. The group trees built after them take
# each gate's own delay and branch as its insertion delay, and drive the
# gates early enough that gated and free flops meet within the skew limit.
# Every leaf drives eight pins at most, the Liberty fanout limit.
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
clock_tree_synthesis -clk_nets $gated_roots -sink_clustering_size 8 -apply_ndr none -buf_list $tree_cells

# The SPI mux takes its test clock from the group 2 root. Left on that net it
# becomes a leaf of the group tree, and the SPI registers then lay 1.6 ns
# after the group's mean in capture, against a port skew limit of 0.5 ns. It
# is taken off the root while the group trees are built and put back on the
# root after, so only its own tree lies below it.
set spi_taps {}
foreach mux $muxes {
  set root [output_net $mux]
  foreach iterm [net_loads $root] {
    if {[$iterm getInst] eq [spi_mux]} {
      lappend spi_taps $iterm $root
      $iterm disconnect
    }
  }
}

# The vout_clk branch buffer leaves the east root too. It joins the tree
# below, beside the output registers, and as a sink here it would only take
# a leaf's place.
set branch [$block findInst vout_clk_branch_buf]
set branch_in [$branch findITerm A]
$branch setDoNotTouch 0
$branch_in disconnect
clock_tree_synthesis -clk_nets $group_roots -sink_clustering_size 8 -max_skew 0.15 -apply_ndr none -buf_list $tree_cells
foreach {iterm root} $spi_taps {
  $iterm connect $root
}
puts "cts: SPI mux back on [expr {[llength $spi_taps] / 2}] group root"

# MISO flop clock
# Removes the tree buffers above a net that lost its last load, up to the
# first that still drives something, and returns how many went.
proc remove_empty_branch {net} {
  set removed 0
  while {[llength [net_loads $net]] == 0} {
    set driver [[net_driver $net] getInst]
    if {![string match clkbuf_* [$driver getName]]} {
      break
    }
    set next [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
    incr removed
  }
  return $removed
}

# The falling-edge MISO flop has 7 ns from its clock edge to the host's
# strobe, and its 16 mA pad takes 4.5 ns of that into the board load. Its
# clock inverter leaves the SPI tree, where it sat five buffers down, for the
# SPI mux itself, and the tree buffers that fed it alone go.
set miso [$block findInst {u_core.u_spi.spi_miso$_DFF_NP0_}]
set miso_inverter [[net_driver [[$miso findITerm CLK] getNet]] getInst]
if {![string match sg13g2_inv* [[$miso_inverter getMaster] getName]] || [llength [net_loads [output_net $miso_inverter]]] != 1} {
  error "cts: the MISO flop's clock does not come from an inverter of its own"
}
set inverter_in [$miso_inverter findITerm A]
set old_net [$inverter_in getNet]
$inverter_in disconnect
$inverter_in connect [output_net [spi_mux]]
set removed [remove_empty_branch $old_net]
puts "cts: MISO clock inverter on the SPI mux, $removed tree buffers removed"
set_propagated_clock [all_clocks]

# Output register leaf
# The output registers get a leaf buffer of their own, hung on the tree net
# above the leaf that holds most of them, and vout_clk leaves from that same
# net. The video data then leaves after the clock by that last tree level
# and the registers' clock to Q.
set output_flops [dict values [video_out_registers]]
set parents [dict create]
foreach flop $output_flops {
  set leaf_buffer [[net_driver [[$flop findITerm CLK] getNet]] getInst]
  dict lappend parents [[[$leaf_buffer findITerm A] getNet] getName] $leaf_buffer
}
set parent ""
dict for {name buffers} $parents {
  set net [$block findNet $name]
  if {[llength [net_loads $net]] + 2 <= 8 && ($parent eq "" || [llength $buffers] > [llength [dict get $parents [$parent getName]]])} {
    set parent $net
  }
}
if {$parent eq ""} {
  error "cts: no tree net above the output registers has room for their leaf and the vout_clk branch"
}
set leaf_master [[lindex [dict get $parents [$parent getName]] 0] getMaster]
set vout_leaf [odb::dbInst_create $block $leaf_master vout_leaf_buf]
set vout_leaf_net [odb::dbNet_create $block vout_leaf]
[$vout_leaf findITerm A] connect $parent
[$vout_leaf findITerm X] connect $vout_leaf_net
set old_leaves {}
set xs {}
set ys {}
foreach flop $output_flops {
  set clock_pin [$flop findITerm CLK]
  lappend old_leaves [$clock_pin getNet]
  $clock_pin disconnect
  $clock_pin connect $vout_leaf_net
  lassign [inst_center $flop] x y
  lappend xs $x
  lappend ys $y
}
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - 10.0}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
place_in_row $vout_leaf $x $y PLACED
$branch_in connect $parent
$branch setDoNotTouch 1

# Leaves that the output registers left empty go, with any tree buffer above
# them that fed nothing else.
set removed 0
foreach net [lsort -unique $old_leaves] {
  incr removed [remove_empty_branch $net]
}
puts "cts: output registers on [$vout_leaf getName] ([$leaf_master getName]) under [$parent getName],\
  vout_clk branch beside it, $removed empty tree buffers removed"

# Group balance
# The west groups tap the trunk earlier than the east group, so each gets
# buf_8 stages between its mux and its tree (the mux itself is kept) until its
# mean arrival is within 0.1 ns of the latest group's at the slow corner. The
# arrivals come from global routes. The trunk's nets keep to Metal4 and Metal5
# from the trunk stage on, so the global router lays the trunk on Metal5, as
# the router does, and the estimate reads each group mux 0.07 to 0.09 ns after
# its routed arrival, most of it on the pad net's upright Metal4 run. The
# trees below the muxes read 0.12 to 0.23 ns slow, by group, which leaves the
# routed groups within about 0.1 ns of each other at the slow corner. The
# balance stage after routing trims them on the extracted wires.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
proc estimate_clock_routes {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
estimate_clock_routes
set means {}
foreach mux $muxes {
  lappend means [group_mean $mux slow]
}
set target [tcl::mathfunc::max {*}$means]
puts "cts: group means before balance [lmap mean $means {format %.3f $mean}] ns"
foreach mux $muxes mean $means group {0 1 2 3} {
  set stages 0
  while {$target - $mean > 0.1 && $stages < 12} {
    set loads [lmap iterm [net_loads [output_net $mux]] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    lassign [inst_center $mux] x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads -location [list $x [expr {$y + 3.78}]] \
      -buffer_name group${group}_delay -net_name group${group}_delay
    incr stages
    estimate_clock_routes
    set mean [group_mean $mux slow]
  }
  puts [format "cts: group %d %d delay stages, mean %.3f ns" $group $stages $mean]
}
foreach inst [$block getInsts] {
  if {[string match group?_delay* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

detailed_placement
estimate_clock_routes
foreach scene {slow fast} {
  puts "cts: $scene group means [lmap mux $muxes {format %.3f [group_mean $mux $scene]}] ns"
}

# Video output offset
# The data must reach the pads at least 0.45 ns after vout_clk at the fast
# corner, which leaves output hold after the pads' own variation. Each
# output that the fast corner finds under 0.5 ns gets delay cells on its
# data, the smallest first. The offsets are read at the pads' outside pins
# because the 16 mA pad falls 0.3 ns sooner than it rises into the board
# load at the fast corner, so the falling data edge is the one held against
# the rising clock.
proc pad_arrival {pad scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 4 [get_pins $pad/pad]}
  if {![regexp {\(pclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> rise_early rise_late]} {
    error "cts: no PCLK arrival at $pad/pad"
  }
  if {![regexp {\(pclk \^\) r \S+ f ([-0-9.]+):([-0-9.]+)} $text -> fall_early fall_late]} {
    set fall_early $rise_early
    set fall_late $rise_late
  }
  return [list $rise_early $rise_late $fall_early $fall_late]
}

proc video_offset {pad corner} {
  set clock [pad_arrival u_pad_vout_clk $corner]
  set data [pad_arrival [$pad getName] $corner]
  if {$corner eq "fast"} {
    return [expr {min([lindex $data 0], [lindex $data 2]) - [lindex $clock 0]}]
  }
  return [expr {max([lindex $data 1], [lindex $data 3]) - [lindex $clock 1]}]
}

set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set video_outputs [video_out_registers]
for {set round 1} {$round <= 8} {incr round} {
  set short 0
  foreach {pad flop} $video_outputs {
    if {[video_offset $pad fast] >= 0.5} {
      continue
    }
    incr short
    set pin [$pad findITerm c2p]
    set driver [[net_driver [$pin getNet]] getInst]
    set size [lsearch $delay_cells [[$driver getMaster] getName]]
    if {$size >= 0 && $size < [llength $delay_cells] - 1} {
      $driver setDoNotTouch 0
      $driver swapMaster [$db findMaster [lindex $delay_cells [expr {$size + 1}]]]
      $driver setDoNotTouch 1
    } else {
      set old_net [$pin getNet]
      $old_net setDoNotTouch 0
      insert_buffer -buffer_cell [lindex $delay_cells 0] -load_pins [get_pins [$pad getName]/c2p] \
        -location [inst_center $flop] -buffer_name video_out_delay -net_name video_out_delay
      foreach object [list $old_net [[net_driver [$pin getNet]] getInst] [$pin getNet]] {
        $object setDoNotTouch 1
      }
    }
  }
  if {$short == 0} {
    break
  }
  estimate_clock_routes
}

detailed_placement
estimate_clock_routes
foreach {pad flop} $video_outputs {
  set cells {}
  set driver [[net_driver [[$pad findITerm c2p] getNet]] getInst]
  while {$driver ne $flop} {
    set cells [linsert $cells 0 [[$driver getMaster] getName]]
    set driver [[net_driver [[$driver findITerm A] getNet]] getInst]
  }
  puts [format "cts: %s data after vout_clk %.3f ns fast, %.3f ns slow, delay cells {%s}" \
    [$pad getName] [video_offset $pad fast] [video_offset $pad slow] $cells]
}

report_clock_latency -digits 3 > $reports/cts_latency.rpt
report_clock_skew -digits 3 > $reports/cts_skew.rpt
report_check_types -max_fanout -max_slew -max_capacitance -violators > $reports/cts_electrical.rpt

save_stage cts
