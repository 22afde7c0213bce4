# MISO launch clock and pad drive, ahead of timing repair
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage cts

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_parasitics
set reports $build/reports
file mkdir $reports

estimate_parasitics -placement
report_checks -to [get_ports spi_miso] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/miso_before.rpt

# Structure
# The MISO flop is found from its pad back through buffers and inverters,
# and must be the one falling-edge flop behind the SPI mux. Its clock comes
# from the mux through an odd number of inverters, which cts leaves as one.
set mux [spi_mux]
set sclk_net [pad_net u_pad_spi_sclk p2c]
set sclk_pin ""
foreach pin {A0 A1} {
  if {[[$mux findITerm $pin] getNet] eq $sclk_net} {
    set sclk_pin $pin
  }
}
if {$sclk_pin eq ""} {
  error "miso: SCLK reaches no data input of the SPI mux [$mux getName]"
}
set test_net [[$mux findITerm [expr {$sclk_pin eq "A0" ? "A1" : "A0"}]] getNet]
set select_net [[$mux findITerm S] getNet]

# The SPI mux reads its test clock at the group root, behind the delay cells
# that balance the group against the others. In capture the MISO flop takes
# that clock from the group mux instead, ahead of those cells: its path runs
# from the falling edge through the 16 mA pad's 4.5 ns into the board load to
# the next falling edge, and at 110 MHz it misses by the balance delay. The
# flop is listed as clocked apart for pin timing.
set group_net $test_net
while {1} {
  set driver [net_driver $group_net]
  if {$driver eq "NULL"} {
    error "miso: the SPI mux's test clock does not come from a group clock mux"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_mux2} $master] && $inst in [group_muxes]} {
    break
  }
  if {![regexp {^sg13g2_buf} $master]} {
    error "miso: $master [$inst getName] lies between the group clock mux and the SPI mux"
  }
  set group_net [[$inst findITerm A] getNet]
}
set group_mux $inst
puts "miso: test clock from [$group_mux getName] on [$group_net getName], ahead of the group root [$test_net getName]"

set pad_in [pad_net u_pad_spi_miso c2p]
set out_chain {}
set net $pad_in
set miso_flop ""
while {$miso_flop eq ""} {
  set driver [net_driver $net]
  if {$driver eq "NULL"} {
    error "miso: nothing drives [$net getName] on the way back from u_pad_spi_miso"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $master]} {
    set miso_flop $inst
  } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
    set out_chain [linsert $out_chain 0 $inst]
    set net [[$inst findITerm A] getNet]
  } else {
    error "miso: $master [$inst getName] lies between u_pad_spi_miso and its flop"
  }
}
set falling [spi_flops fall]
if {[llength $falling] != 1 || [lindex $falling 0] ne $miso_flop} {
  error "miso: [$miso_flop getName] drives u_pad_spi_miso but is not the one falling-edge SPI flop ([llength $falling] found)"
}
set flop_name [$miso_flop getName]

set clock_net [[$miso_flop findITerm CLK] getNet]
set clock_chain {}
set net $clock_net
set inversions 0
while {$net ne [output_net $mux]} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || [llength [net_loads $net]] != 1} {
    error "miso: the clock of $flop_name does not come from the SPI mux through single-load buffers and inverters"
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {![regexp {^sg13g2_(buf|inv)} $master]} {
    error "miso: $master [$inst getName] lies between the SPI mux and $flop_name"
  }
  if {[string match sg13g2_inv* $master]} {
    incr inversions
  }
  lappend clock_chain $inst
  set net [[$inst findITerm A] getNet]
}
if {$inversions % 2 != 1} {
  error "miso: $flop_name is clocked on the rising edge of the SPI mux"
}

set inversions 0
foreach inst $out_chain {
  if {[string match sg13g2_inv* [[$inst getMaster] getName]]} {
    incr inversions
  }
}
if {$inversions % 2 != 0} {
  error "miso: u_pad_spi_miso gets the inverse of $flop_name"
}
foreach inst [lrange $out_chain 0 end-1] {
  if {[llength [net_loads [output_net $inst]]] != 1} {
    error "miso: [[output_net $inst] getName] between $flop_name and its pad has other loads"
  }
}
puts "miso: $flop_name, [llength $clock_chain] clock cells from [$mux getName], [llength $out_chain] cells to the pad"

# Launch clock
# One and-or-invert gate takes SCLK straight from its pad. The test clock is
# selected ahead of it, off the functional path, on the nets that the mux
# already reads, so the mux keeps the rising-edge flops alone.
set select_inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] miso_select_inverter]
set select_n [odb::dbNet_create $block miso_select_n]
[$select_inverter findITerm A] connect $select_net
[$select_inverter findITerm Y] connect $select_n
if {$sclk_pin eq "A0"} {
  set sclk_enable $select_n
  set test_enable $select_net
} else {
  set sclk_enable $select_net
  set test_enable $select_n
}
# The test gate sits beside the group mux, and an inv_8 after it drives the
# long wire to the clock gate beside the flop. An and2_2 alone took 0.44 ns
# into that wire, and with group 2 left without delay stages, the MISO
# output then missed capture setup at 110 MHz by 0.036 ns at sign-off.
set test_gate [odb::dbInst_create $block [$db findMaster sg13g2_nand2_2] miso_test_gate]
set test_clock_n [odb::dbNet_create $block miso_test_clock_n]
[$test_gate findITerm A] connect $group_net
[$test_gate findITerm B] connect $test_enable
[$test_gate findITerm Y] connect $test_clock_n
set test_driver [odb::dbInst_create $block [$db findMaster sg13g2_inv_8] miso_test_driver]
set test_clock [odb::dbNet_create $block miso_test_clock]
[$test_driver findITerm A] connect $test_clock_n
[$test_driver findITerm Y] connect $test_clock
set clock_gate [odb::dbInst_create $block [$db findMaster sg13g2_a21oi_2] miso_clock_gate]
[$clock_gate findITerm A1] connect $sclk_net
[$clock_gate findITerm A2] connect $sclk_enable
[$clock_gate findITerm B1] connect $test_clock

# The SPI mux can lie far from the SCLK pad, and its wire then loads the
# pad's weak output on the MISO launch path. A buffer in the row nearest the
# pad takes the mux's branch, so the pad drives only the gate and the buffer.
set sclk_pin_box [[[$block findInst u_pad_spi_sclk] findITerm p2c] getBBox]
set pin_x [expr {([$sclk_pin_box xMin] + [$sclk_pin_box xMax]) / 2}]
set pin_y [expr {([$sclk_pin_box yMin] + [$sclk_pin_box yMax]) / 2}]
set nearest ""
foreach row [$block getRows] {
  set box [$row getBBox]
  set x [expr {min(max($pin_x, [$box xMin]), [$box xMax] - [dbu 6])}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  if {$nearest eq "" || $distance < [lindex $nearest 0]} {
    set nearest [list $distance [um $x] [um $y]]
  }
}
lassign $nearest - branch_x branch_y
set branch_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_2] miso_mux_branch]
set branch_net [odb::dbNet_create $block miso_sclk_branch]
set mux_input [$mux findITerm $sclk_pin]
$mux_input disconnect
$mux_input connect $branch_net
[$branch_buffer findITerm A] connect $sclk_net
[$branch_buffer findITerm X] connect $branch_net
$branch_net setSigType [$sclk_net getSigType]

foreach inst $clock_chain {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne $clock_net} {
    odb::dbNet_destroy $net
  }
}
[$clock_gate findITerm Y] connect $clock_net

# Pad drive
# The same flop with an inverted output drives the pad through one inverter.
# It keeps its name, so that equivalence still pairs it with its register.
set old_master [$miso_flop getMaster]
set new_master [$db findMaster sg13g2_sdfrbp_2]
set connections {}
foreach iterm [$miso_flop getITerms] {
  set net [$iterm getNet]
  set pin [[$iterm getMTerm] getName]
  if {$net eq "NULL" || $pin eq "Q" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$new_master findMTerm $pin] eq "NULL"} {
    error "miso: sg13g2_sdfrbp_2 has no pin $pin of [$old_master getName]"
  }
  lappend connections $pin $net
}
set q_net [[$miso_flop findITerm Q] getNet]
set last [lindex $out_chain end]
if {$last ne "" && [string match sg13g2_inv* [[$last getMaster] getName]]} {
  set pad_inverter $last
  set removed [lrange $out_chain 0 end-1]
} else {
  set pad_inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_4] miso_pad_drive]
  set removed $out_chain
  foreach iterm [$pad_in getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  [$pad_inverter findITerm Y] connect $pad_in
}
set location [$miso_flop getLocation]
set orient [$miso_flop getOrient]
odb::dbInst_destroy $miso_flop
foreach inst $removed {
  set net [output_net $inst]
  odb::dbInst_destroy $inst
  if {$net ne $pad_in} {
    odb::dbNet_destroy $net
  }
}
set miso_flop [odb::dbInst_create $block $new_master $flop_name]
$miso_flop setOrient $orient
$miso_flop setLocation {*}$location
$miso_flop setPlacementStatus PLACED
foreach {pin net} $connections {
  [$miso_flop findITerm $pin] connect $net
}
global_connect
if {$q_net ne $pad_in && [llength [net_loads $q_net]] > 0} {
  [$miso_flop findITerm Q] connect $q_net
  set drive_net [odb::dbNet_create $block miso_q_n]
} else {
  set drive_net $q_net
}
[$miso_flop findITerm Q_N] connect $drive_net
set pad_inverter_in [$pad_inverter findITerm A]
if {[$pad_inverter_in getNet] ne "NULL"} {
  $pad_inverter_in disconnect
}
$pad_inverter_in connect $drive_net
puts "miso: $flop_name now [$new_master getName], pad driven by [$pad_inverter getName] from Q_N, [llength $removed] cells removed"

# Placement
# The clock gate sits beside the flop, the select's inverter beside the SPI
# mux and the test gate and its driver beside the group mux. Only the new cells and the
# wider flop move to legal sites.
lassign [inst_center $miso_flop] flop_x flop_y
lassign [inst_center $mux] mux_x mux_y
lassign [inst_center $group_mux] group_x group_y
set sites [list $clock_gate [expr {$flop_x - 8}] $flop_y \
             $select_inverter [expr {$mux_x + 6}] [expr {$mux_y + 3.78}] \
             $test_gate [expr {$group_x + 8}] [expr {$group_y + 3.78}] \
             $test_driver [expr {$group_x + 12}] [expr {$group_y + 3.78}] \
             $branch_buffer $branch_x $branch_y]
if {$pad_inverter ne $last} {
  lappend sites $pad_inverter [expr {$flop_x + 8}] $flop_y
}
set moving [list $miso_flop]
foreach {inst x y} $sites {
  place_in_row $inst $x $y PLACED
  lappend moving $inst
}
legalize_only $moving

estimate_parasitics -placement
report_timing_summary miso
report_checks -to [get_ports spi_miso] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/miso_after.rpt

save_stage miso
