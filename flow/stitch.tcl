# Scan chains stitched by location: eight chains, two per stripe, retimed at the south pads
source [file dirname [info script]]/setup.tcl
load_stage gplace

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]

# each PCLK flop's group, from the mux that clocks it directly or through a gate
set muxes [group_muxes]
set members {{} {} {} {}}
for {set group 0} {$group < 4} {incr group} {
  foreach unit [clock_units [output_net [lindex $muxes $group]]] {
    lset members $group [concat [lindex $members $group] [lindex $unit 1]]
  }
}
set spi_rise [spi_flops rise]
set spi_fall [spi_flops fall]
if {[llength $spi_fall] != 1} {
  error "expected one falling-edge SPI flop (MISO), found [llength $spi_fall]"
}
set miso [lindex $spi_fall 0]

set total [expr {[llength [concat {*}$members]] + [llength $spi_rise] + 2}]
set length [expr {$total / 8}]
set extra [expr {$total % 8}]
set chain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chain_lengths [expr {$length + ($chain < $extra ? 1 : 0)}]
}

# Flops in a column snake: 40 um columns from west to east, up one column
# and down the next.
proc snake {flops} {
  set keyed {}
  foreach flop $flops {
    lassign [inst_center $flop] x y
    set column [expr {int(floor($x / 40.0))}]
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The lower chain of a stripe takes its southern flops. In stripe 2 the upper
# chain ends with the SPI flops, an added rising-edge flop and the
# falling-edge MISO flop. The added flop takes the last rising flop's bit at
# the shift edge, and the MISO flop takes it over half a cycle later, so no
# captured bit is lost. The added flop shares the SPI frame reset, so it is
# named as an SPI register, which the reset's crossing entry for the SPI
# covers.
set spi_extra [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbpq_1] u_core.u_spi.scan_extra]
set chains {}
for {set group 0} {$group < 4} {incr group} {
  set flops {}
  foreach flop [lindex $members $group] {
    lappend flops [list [lindex [inst_center $flop] 1] $flop]
  }
  set flops [lmap item [lsort -real -index 0 $flops] {lindex $item 1}]
  set lower [lindex $chain_lengths [expr {2 * $group}]]
  set upper [lindex $chain_lengths [expr {2 * $group + 1}]]
  if {$group == 2} {
    set upper [expr {$upper - [llength $spi_rise] - 2}]
  }
  if {$lower + $upper != [llength $flops]} {
    error "group $group holds [llength $flops] flops, its chains [expr {$lower + $upper}]"
  }
  set first [snake [lrange $flops 0 [expr {$lower - 1}]]]
  set second [snake [lrange $flops $lower end]]
  if {$group == 2} {
    set second [concat $second [snake $spi_rise] [list $spi_extra $miso]]
  }
  lappend chains $first $second
}

# A chain that would end on a synchronizer's first stage swaps its last two flops.
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  set last [expr {[llength $flops] - 1}]
  if {[regexp {[./](u_)?stage1($|\$)} [[lindex $flops $last] getName]]} {
    set flops [lreplace $flops [expr {$last - 1}] $last [lindex $flops $last] [lindex $flops [expr {$last - 1}]]]
    lset chains $chain $flops
  }
}

proc q_net {flop} {
  set iterm [$flop findITerm Q]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create [ord::get_db_block] "[$flop getName]_q"]
  }
  return [$iterm getNet]
}

# the added flop, clocked and reset with the rising SPI flops and holding its own value
[$spi_extra findITerm CLK] connect [[[lindex $spi_rise 0] findITerm CLK] getNet]
[$spi_extra findITerm RESET_B] connect [[$miso findITerm RESET_B] getNet]
[$spi_extra findITerm D] connect [q_net $spi_extra]
lassign [inst_center $miso] x y
$spi_extra setLocation [dbu $x] [dbu $y]
$spi_extra setPlacementStatus PLACED

# The retiming flops run on the undelayed tclk and take the chip reset
# itself, so scan_out stays low in functional use. They stand in the south
# channel, the free place nearest the scan_out pads.
set tclk [pad_net u_pad_tclk p2c]
set rst [pad_net u_pad_rst_n p2c]
set scan_en [pad_net u_pad_scan_en p2c]
set retime_master [$db findMaster sg13g2_dfrbpq_1]
set channel_west 0
set channel_east 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[regexp {(^|[./])u_lb3[./]} [$inst getName]]} {
      set channel_west [[$inst getBBox] xMax]
    } elseif {[regexp {(^|[./])u_cl0[./]} [$inst getName]]} {
      set channel_east [[$inst getBBox] xMin]
    }
  }
}
set channel_x [expr {($channel_west + $channel_east) / 2}]
[$block findNet scan_tie_lo] setDoNotTouch 0
for {set chain 0} {$chain < 8} {incr chain} {
  set flops [lindex $chains $chain]
  set pad [$block findInst u_pad_scan_in$chain]
  set source [[$pad findITerm p2c] getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block scan_in_$chain]
    [$pad findITerm p2c] connect $source
  }

  # A chain that starts over a millimetre from its pad gets a buffer in the
  # south channel, because the pad's input cell alone drove such a wire with
  # 1.32 ns of slew at sign-off, against a limit of 1.2 ns.
  lassign [inst_center $pad] pad_x pad_y
  lassign [inst_center [lindex $flops 0]] flop_x flop_y
  if {abs($flop_x - $pad_x) + abs($flop_y - $pad_y) > 1000.0} {
    set buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_8] scan_in_buf_$chain]
    set buffered [odb::dbNet_create $block scan_in_buffered_$chain]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $buffered
    place_in_row $buffer [expr {[um $channel_x] - 20.0}] [expr {[um [$core yMin]] + 3.78 * (2 * $chain + 1)}] PLACED
    set source $buffered
    puts [format "stitch: chain %d starts %.0f um from its pad, behind scan_in_buf_%d" $chain \
      [expr {abs($flop_x - $pad_x) + abs($flop_y - $pad_y)}] $chain]
  }
  foreach flop $flops {
    set scd [$flop findITerm SCD]
    $scd disconnect
    $scd connect $source
    set sce [$flop findITerm SCE]
    $sce disconnect
    $sce connect $scan_en
    set source [q_net $flop]
  }
  set retime [odb::dbInst_create $block $retime_master scan_out_retime_$chain]
  [$retime findITerm D] connect $source
  [$retime findITerm CLK] connect $tclk
  [$retime findITerm RESET_B] connect $rst
  set pad [$block findInst u_pad_scan_out$chain]
  set pin [$pad findITerm c2p]
  $pin disconnect
  set out [odb::dbNet_create $block scan_out_$chain]
  $pin connect $out
  [$retime findITerm Q] connect $out
  $retime setLocation $channel_x [expr {[$core yMin] + [dbu [expr {3.78 * (2 * $chain + 1)}]]}]
  $retime setPlacementStatus PLACED
  puts "stitch: chain $chain, [expr {[llength $flops] + 1}] flops, from scan_in$chain to scan_out$chain"
}

# the tie that held the scan pins until now
set tie [$block findInst scan_tie_lo]
set tie_net [$block findNet scan_tie_lo]
if {[llength [net_loads $tie_net]] != 0} {
  error "scan tie still drives [lmap iterm [net_loads $tie_net] {[[$iterm getInst] getName]}]"
}
$tie setDoNotTouch 0
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

# tie cells left without a load, such as the old scan_out drivers
foreach net [$block getNets] {
  set driver [net_driver $net]
  if {$driver ne "NULL" && [llength [net_loads $net]] == 0 && [regexp {^sg13g2_tie} [[[$driver getInst] getMaster] getName]]} {
    set inst [$driver getInst]
    odb::dbNet_destroy $net
    odb::dbInst_destroy $inst
  }
}
global_connect

save_stage stitch
