# PCLK trunk: sg13g2_buf_16 about every 500 um east along the band, group muxes at their taps
source [file dirname [info script]]/setup.tcl
load_stage power

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_w [expr {[um [$core xMax]] - $core_x}]
set core_h [expr {[um [$core yMax]] - $core_y}]

set pclk [pad_net u_pad_vin_clk p2c]
set muxes [group_muxes]

# Eleven buffers from 10 um inside the west edge to 10 um inside the east
# edge, 478 um apart, on the middle row of the band.
set buffer_master [$db findMaster sg13g2_buf_16]
set span [expr {$core_w - 20.0 - [um [$buffer_master getWidth]]}]
set count [expr {round($span / 500.0) + 1}]
set step [expr {$span / ($count - 1)}]
set trunk_y [expr {$core_y + $core_h / 2.0}]
set taps {}
set source $pclk
for {set i 0} {$i < $count} {incr i} {
  set buffer [odb::dbInst_create $block $buffer_master pclk_trunk_buf_$i]
  set tap [odb::dbNet_create $block pclk_trunk_$i]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $tap
  place_in_row $buffer [expr {$core_x + 10.0 + $i * $step}] $trunk_y
  lappend taps $tap
  set source $tap
}

# Until the flops are placed, group k's stripe is taken to be centred at
# (7 - 2k)/8 of the core width. Each mux sits on the row above the buffer
# nearest that point and takes that buffer's output. After global placement
# it moves to the tap nearest its stripe's real centre.
set group_taps {}
foreach mux $muxes k {0 1 2 3} {
  set x [expr {$core_x + (7 - 2 * $k) * $core_w / 8.0}]
  set index [expr {max(0, min($count - 1, round(($x - $core_x - 10.0) / $step)))}]
  set buffer [$block findInst pclk_trunk_buf_$index]
  foreach iterm [$mux getITerms] {
    if {[$iterm getNet] eq $pclk} {
      $iterm disconnect
      $iterm connect [lindex $taps $index]
    }
  }
  place_in_row $mux [um [[$buffer getBBox] xMin]] [expr {$trunk_y + 3.78}]
  lappend group_taps $index
  puts "trunk: group $k mux [$mux getName] at tap $index"
}

# Any other PCLK load joins group 2's tap, next to the SPI mux's own input.
set others 0
foreach iterm [net_loads $pclk] {
  if {[[$iterm getInst] getName] ne "pclk_trunk_buf_0"} {
    $iterm disconnect
    $iterm connect [lindex $taps [lindex $group_taps 2]]
    incr others
  }
}
puts "trunk: $count buffers, [format %.1f $step] um apart; $others other PCLK loads moved to group 2's tap"

# vout_clk leaves through a buffer of its own beside the east pad. It hangs
# on the east group's mux until the tree stage moves it to the tree net above
# the output registers.
set vout_pad [$block findInst u_pad_vout_clk]
set vout_net [pad_net u_pad_vout_clk c2p]
set branch [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] vout_clk_branch_buf]
set branch_net [odb::dbNet_create $block vout_clk_branch]
[$vout_pad findITerm c2p] disconnect
[$vout_pad findITerm c2p] connect $branch_net
[$branch findITerm A] connect $vout_net
[$branch findITerm X] connect $branch_net
set pad_box [$vout_pad getBBox]
place_in_row $branch [expr {$core_x + $core_w - 10.0}] [um [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]

# Twice the width and spacing on Metal4 and Metal5, where the trunk runs:
# east along Metal5, with Metal4 for the upright run from the pad to the
# first buffer and the short drops to the muxes.
create_ndr -name pclk_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach net [concat [list $pclk] $taps] {
  assign_ndr -ndr pclk_trunk -net [$net getName]
  $net setDoNotTouch 1
}

# The trunk's nets also keep to those two layers. Left free, the global
# router laid the trunk on Metal3, and the estimates, which take its nets for
# signal nets, priced each segment at about twice the capacitance of the
# routed one. The layers stay with the nets in the database, so every later
# estimate prices the trunk on them, and the global-route estimate on Metal5
# at the rule's width.
set trunk_nets [lmap net [concat [list $pclk] $taps] {$net getName}]
source $root/tools/hooks/trunk_layers.tcl

for {set i 0} {$i < $count} {incr i} {
  [$block findInst pclk_trunk_buf_$i] setDoNotTouch 1
}
foreach mux $muxes {
  $mux setDoNotTouch 1
}
$branch setDoNotTouch 1
global_connect

save_stage trunk
