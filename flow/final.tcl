# Port and antenna ECO on the routed database
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage route_repair

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
load_constraints
read_sdc $root/constraints/dsr_chip.pads.sdc
set_propagated_clock [all_clocks]
set_parasitics
set_layout_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/reports
file mkdir $reports
set changes [open $reports/eco_cells.txt w]
puts $changes "# change\tcell\tmaster\tnet or pin"

extract_routed
report_timing_summary eco_before
report_checks -to [get_ports spi_miso] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/eco_miso_before.rpt

remove_fillers
global_route -start_incremental

# Cells that drive nothing
# Repair left a few buffers whose loads were moved to other drivers. They go,
# and so does any driver that only fed them.
set touched_nets {}
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isSequential]} {
      continue
    }
    set outputs {}
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        lappend outputs $net
        if {$net ne "NULL" && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
          set used 1
        }
      }
    }
    if {[llength $outputs] == 0 || $used} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$iterm isOutputSignal]} {
        lappend touched_nets $net
      }
    }
    puts $changes "removed\t[$inst getName]\t[$master getName]\tdrives nothing"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr removed
  }
}

# MISO launch clock
# SCLK reaches the falling-edge MISO flop through the SPI clock mux and an
# inverter. One and-or-invert gate does both on that branch, with the test
# clock selected ahead of it off the functional path, and the mux keeps the
# rising-edge flops.
set mux [spi_mux]
set select_net [[$mux findITerm S] getNet]
set sclk_net [[$mux findITerm A0] getNet]
set test_net [[$mux findITerm A1] getNet]
set pad_net [pad_net u_pad_spi_miso c2p]
set miso_flop ""
set front [list $pad_net]
while {$miso_flop eq "" && [llength $front] > 0} {
  set driver [net_driver [lindex $front 0]]
  set front [lrange $front 1 end]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_s?df} $master]} {
    set miso_flop $inst
  } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
    lappend front [[$inst findITerm A] getNet]
  }
}
if {$miso_flop eq ""} {
  error "eco: no flop drives u_pad_spi_miso"
}
set clock_net [[$miso_flop findITerm CLK] getNet]
set clock_inverter [[net_driver $clock_net] getInst]
if {![string match sg13g2_inv* [[$clock_inverter getMaster] getName]] ||
    [[[$clock_inverter findITerm A] getNet] getName] ne [[output_net $mux] getName]} {
  error "eco: the MISO flop's clock does not come from the SPI mux through one inverter"
}
lassign [inst_center $miso_flop] flop_x flop_y

set select_inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] eco_miso_select_n]
set select_n [odb::dbNet_create $block eco_miso_select_n]
[$select_inverter findITerm A] connect $select_net
[$select_inverter findITerm Y] connect $select_n
set test_gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] eco_miso_test_clock]
set test_clock [odb::dbNet_create $block eco_miso_test_clock]
[$test_gate findITerm A] connect $test_net
[$test_gate findITerm B] connect $select_net
[$test_gate findITerm X] connect $test_clock
set clock_gate [odb::dbInst_create $block [$db findMaster sg13g2_a21oi_2] eco_miso_clock]
[$clock_gate findITerm A1] connect $sclk_net
[$clock_gate findITerm A2] connect $select_n
[$clock_gate findITerm B1] connect $test_clock
puts $changes "removed\t[$clock_inverter getName]\t[[$clock_inverter getMaster] getName]\t[$clock_net getName]"
lappend touched_nets [[$clock_inverter findITerm A] getNet]
odb::dbInst_destroy $clock_inverter
[$clock_gate findITerm Y] connect $clock_net
foreach {inst x y} [list $clock_gate [expr {$flop_x - 8}] $flop_y \
                      $select_inverter [expr {$flop_x - 16}] [expr {$flop_y - 7.56}] \
                      $test_gate [expr {$flop_x - 8}] [expr {$flop_y - 7.56}]] {
  place_in_row $inst $x $y PLACED
  puts $changes "added\t[$inst getName]\t[[$inst getMaster] getName]\tbeside [$miso_flop getName]"
}
lappend touched_nets $select_net $sclk_net $test_net $select_n $test_clock $clock_net

# The flop drives the pad through two inverters. The same flop with an
# inverted output of twice the drive saves one of them. It keeps its name,
# so that equivalence still pairs it with its register.
set flop_name [$miso_flop getName]
set q_net [[$miso_flop findITerm Q] getNet]
set first_inverter [[lindex [net_loads $q_net] 0] getInst]
if {[llength [net_loads $q_net]] != 1 || [[$first_inverter getMaster] getName] ni {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4}} {
  error "eco: the MISO flop's output does not feed one inverter"
}
set second_net [output_net $first_inverter]
set connections {}
foreach iterm [$miso_flop getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && [[$iterm getMTerm] getName] ne "Q"} {
    lappend connections [[$iterm getMTerm] getName] $net
  }
}
set location [$miso_flop getLocation]
set orient [$miso_flop getOrient]
puts $changes "removed\t$flop_name\t[[$miso_flop getMaster] getName]\treplaced"
puts $changes "removed\t[$first_inverter getName]\t[[$first_inverter getMaster] getName]\t[$q_net getName]"
odb::dbInst_destroy $miso_flop
odb::dbInst_destroy $first_inverter
set miso_flop [odb::dbInst_create $block [$db findMaster sg13g2_sdfrbp_2] $flop_name]
$miso_flop setOrient $orient
$miso_flop setLocation {*}$location
$miso_flop setPlacementStatus PLACED
foreach {pin net} $connections {
  [$miso_flop findITerm $pin] connect $net
}
[$miso_flop findITerm Q_N] connect $q_net
foreach load [net_loads $second_net] {
  $load disconnect
  $load connect $q_net
}
odb::dbNet_destroy $second_net
puts $changes "added\t$flop_name\tsg13g2_sdfrbp_2\tQ_N on [$q_net getName]"
lappend touched_nets $q_net

# Antenna diodes
# The router cures antennas up to the limit, and the strict form of the kit's
# deck read gates of release 1.0 at up to 199.9 of 200. Each gate listed over
# three quarters of a limit gets a diode beside its cell, on the input pin
# nearest to it.
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  for {set bin [expr {[$box xMin] / 20000}]} {$bin <= [$box xMax] / 20000} {incr bin} {
    dict lappend bins $bin,[expr {[$box yMin] / 3780}] $inst
  }
}
set gates [open $root/flow/antenna_gates.txt]
set protected {}
set diodes 0
# The reset and clock trees are held by dont_touch, which is lifted for
# their new diodes and set again after routing.
set untouchable {}
while {[gets $gates line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  lassign $line x y metal via
  set px [dbu $x]
  set py [dbu $y]
  set key [expr {$px / 20000}],[expr {$py / 3780}]
  set cell ""
  foreach inst [expr {[dict exists $bins $key] ? [dict get $bins $key] : {}}] {
    set box [$inst getBBox]
    if {[$box xMin] <= $px && $px <= [$box xMax] && [$box yMin] <= $py && $py <= [$box yMax]} {
      set cell $inst
    }
  }
  if {$cell eq ""} {
    error "eco: no cell at the antenna gate $x $y"
  }
  set nearest ""
  set distance 1e12
  foreach iterm [$cell getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set dx [expr {max(0, [$box xMin] - $px, $px - [$box xMax])}]
    set dy [expr {max(0, [$box yMin] - $py, $py - [$box yMax])}]
    if {hypot($dx, $dy) < $distance} {
      set distance [expr {hypot($dx, $dy)}]
      set nearest $iterm
    }
  }
  set pin "[$cell getName]/[[$nearest getMTerm] getName]"
  if {[dict exists $protected $pin]} {
    continue
  }
  set diode [odb::dbInst_create $block [$db findMaster sg13g2_antennanp] eco_antenna_$diodes]
  set net [$nearest getNet]
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
    lappend untouchable $net
  }
  [$diode findITerm A] connect $net
  place_in_row $diode $x $y PLACED
  dict set protected $pin $diode
  lappend touched_nets [$nearest getNet]
  puts $changes "added\teco_antenna_$diodes\tsg13g2_antennanp\t$pin, $metal of 200"
  incr diodes
}
close $gates
puts "eco: $diodes antenna diodes on [llength [lsort -unique [lmap diode [dict values $protected] {[[$diode findITerm A] getNet] getName}]]] nets"

# New cells find room; every other cell stays where it was.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match eco_* [$inst getName]] && [$inst getName] ne $flop_name} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach net [lsort -unique $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect
detailed_route -output_drc $reports/final_drc.rpt -verbose 1

# Antenna margin by the router's own rule check, 20% below every limit
set names_before [lsort [lmap inst [$block getInsts] {$inst getName}]]
repair_antennas sg13g2_antennanp -ratio_margin 20
set added 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp" && [lsearch -exact -sorted $names_before [$inst getName]] < 0} {
    puts $changes "added\t[$inst getName]\tsg13g2_antennanp\t[[lindex [$inst getITerms] 0] getNet] antenna"
    incr added
  }
}
puts "eco: repair_antennas added $added diodes"
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] ne "sg13g2_antennanp"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/final_antenna_drc.rpt -verbose 1
source $root/tools/hooks/wiring.tcl
check_antennas
foreach net [lsort -unique $untouchable] {
  $net setDoNotTouch 1
}
close $changes

save_stage final
write_verilog $build/final.v

extract_routed
report_timing_summary final
report_checks -to [get_ports spi_miso] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/eco_miso_after.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
