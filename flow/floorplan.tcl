# Floorplan: die, core, pad ring, macro rows, rows and tracks
source [file dirname [info script]]/setup.tcl

if {[info exists ::env(FLOW_NETLIST)]} {
  set netlist $::env(FLOW_NETLIST)
} else {
  set netlist $root/build/synth/dsr_chip.v
}
read_verilog $netlist
link_design dsr_chip

set block [ord::get_db_block]
set db [ord::get_db]

# macro sizes from their views
set lb_master [$db findMaster RM_IHPSG13_1P_1024x64_c2_bm_bist]
set ts_master [$db findMaster RM_IHPSG13_1P_512x64_c2_bm_bist]
set cl_master [$db findMaster RM_IHPSG13_1P_512x16_c2_bm_bist]
set wide_w [um [$lb_master getWidth]]
set lb_h [um [$lb_master getHeight]]
set ts_h [um [$ts_master getHeight]]
set cl_w [um [$cl_master getWidth]]
set cl_h [um [$cl_master getHeight]]
set macro_area [expr {8 * $wide_w * $lb_h + 3 * $wide_w * $ts_h + 2 * $cl_w * $cl_h}]

set site_w 0.48
set row_h 3.78

# Core width: the north row is six 784.48 um macros (4706.88 um) plus one
# channel of 100 um for the north pad signals, rounded up to whole sites.
set channel 100.0
set core_w [expr {ceil((6 * $wide_w + $channel) / $site_w) * $site_w}]

# Core height: standard cells and the 2.6525 mm2 of macros fill 52% of the
# core. The cell area is that of the placed scan netlist (1.071 mm2 at eight
# kernel sets, from 0.881 mm2 out of synthesis); the tree and timing repair
# come on top of it.
set utilization 0.52
set cell_area 1.071e6
set core_h [expr {ceil(($macro_area + $cell_area) / $utilization / $core_w / $row_h) * $row_h}]

# Die margin on every side, from the die edge inwards: seal ring offset 70,
# bond pad 70 and pad 180 (the kit's platform values), then 40 um to the core
# for the core ring (TopMetal1 and TopMetal2, 31 um) and the pad wires.
set seal_offset 70.0
set bondpad 70.0
set pad_depth 180.0
set pad_gap 40.0
set ring_offset [expr {$seal_offset + $bondpad}]
set margin [expr {$ring_offset + $pad_depth + $pad_gap}]
set margin_x [expr {ceil($margin / $site_w) * $site_w}]
set margin_y [expr {ceil($margin / $row_h) * $row_h}]
set die_w [expr {$core_w + 2 * $margin_x}]
set die_h [expr {$core_h + 2 * $margin_y}]
puts [format "floorplan: macros %.0f um2, cells %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $macro_area $cell_area $core_w $core_h $die_w $die_h]

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_w}] [expr {$margin_y + $core_h}]] \
  -site CoreSite

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# pad ring
set pad_sides {
  west {
    u_pad_w_iovdd u_pad_w_vdd
    u_pad_vin_clk u_pad_vin_data0 u_pad_vin_data1 u_pad_vin_data2 u_pad_vin_data3
    u_pad_vin_data4 u_pad_vin_data5 u_pad_vin_data6 u_pad_vin_data7
    u_pad_vin_valid u_pad_vin_lsync u_pad_vin_psync
    u_pad_w_vss u_pad_w_iovss
  }
  east {
    u_pad_e_iovdd u_pad_e_vdd
    u_pad_vout_clk u_pad_vout_pix0 u_pad_vout_pix1 u_pad_vout_tag
    u_pad_vout_valid u_pad_vout_lsync u_pad_vout_psync
    u_pad_e_vss u_pad_e_iovss
  }
  north {
    u_pad_n_iovdd u_pad_n_vdd0 u_pad_n_vss0
    u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi u_pad_spi_miso u_pad_rst_n u_pad_irq
    u_pad_n_vdd1 u_pad_n_vss1 u_pad_n_iovss
  }
  south {
    u_pad_s_iovdd u_pad_s_vdd0 u_pad_s_vss0
    u_pad_scan_in0 u_pad_scan_in1 u_pad_scan_in2 u_pad_scan_in3
    u_pad_scan_in4 u_pad_scan_in5 u_pad_scan_in6 u_pad_scan_in7
    u_pad_scan_out0 u_pad_scan_out1 u_pad_scan_out2 u_pad_scan_out3
    u_pad_scan_out4 u_pad_scan_out5 u_pad_scan_out6 u_pad_scan_out7
    u_pad_scan_en u_pad_test_mode u_pad_tclk
    u_pad_s_vdd1 u_pad_s_vss1 u_pad_s_iovss
  }
}

# supply nets of the pads, cells and SRAMs
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect

make_fake_io_site -name IOLibSite -width 1 -height $pad_depth
make_fake_io_site -name IOLibCSite -width $pad_depth -height $pad_depth
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite -offset $ring_offset

# Signal pads sit in the middle of each side at a 90 um pitch. The supply
# pads share out the rest of the side evenly, so that each end gets its own.
# A filler of at least 10 um stays between any two pads, because some supply
# pads break the kit's rules where they abut another pad.
set pad_w 80.0
set pad_pitch 90.0
foreach {side names} $pad_sides {
  set row IO_[string toupper $side]
  if {$side in {west east}} {
    set side_len [expr {$die_h - 2 * ($ring_offset + $pad_depth)}]
  } else {
    set side_len [expr {$die_w - 2 * ($ring_offset + $pad_depth)}]
  }
  set signals {}
  set head {}
  set tail {}
  foreach name $names {
    if {[regexp {_(iovdd|iovss|vdd[01]?|vss[01]?)$} $name]} {
      if {[llength $signals] == 0} { lappend head $name } else { lappend tail $name }
    } else {
      lappend signals $name
    }
  }
  set group_len [expr {[llength $signals] * $pad_pitch - ($pad_pitch - $pad_w)}]
  set group_start [expr {($side_len - $group_len) / 2.0}]
  set offset [expr {$ring_offset + $pad_depth}]
  set positions {}
  set gap [expr {($group_start - [llength $head] * $pad_w) / ([llength $head] + 1)}]
  for {set i 0} {$i < [llength $head]} {incr i} {
    lappend positions [expr {$offset + $gap + $i * ($pad_w + $gap)}]
  }
  for {set i 0} {$i < [llength $signals]} {incr i} {
    lappend positions [expr {$offset + $group_start + $i * $pad_pitch}]
  }
  set tail_start [expr {$group_start + $group_len}]
  set gap [expr {($side_len - $tail_start - [llength $tail] * $pad_w) / ([llength $tail] + 1)}]
  for {set i 0} {$i < [llength $tail]} {incr i} {
    lappend positions [expr {$offset + $tail_start + $gap + $i * ($pad_w + $gap)}]
  }
  foreach name [concat $head $signals $tail] position $positions {
    place_pad -row $row -location [expr {round($position)}] $name
  }
}

place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set pad_names {}
foreach {side names} $pad_sides {
  lappend pad_names {*}$names
}
place_bondpad -bond bondpad_70x70 $pad_names -offset [list 5.0 [expr {-$bondpad}]]
remove_io_rows

# The bond pads put every port on their TopMetal2 plate. Signals end at
# Metal5, so each signal port moves to the same square of the pad's Metal5
# plate, and only the supply ports stay on TopMetal2.
set metal5 [[ord::get_db_tech] findLayer Metal5]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes [lmap box [$bpin getBoxes] {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $bpin
    set moved [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $moved $metal5 {*}$box
    }
    $moved setPlacementStatus FIRM
  }
}

# The north row (R0, pins south) is flush with the west and east core edges,
# which leaves its channel between LB2 and TS0. The south row (MX, pins
# north) leaves its channel after LB3, and CL0 and CL1 follow it. That row is
# 311 um shorter than the north one, and the room stays between CL1 and the
# error row macros, which are flush with the east edge.
proc find_macro {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\\.|/)u_${name}(\\.|/)" [$inst getName]]} {
      return $inst
    }
  }
  error "no macro u_$name"
}

# macro rows
set core_x [um [[$block getCoreArea] xMin]]
set core_y [um [[$block getCoreArea] yMin]]
set north_x [list 0 $wide_w [expr {2 * $wide_w}] \
  [expr {$core_w - 3 * $wide_w}] [expr {$core_w - 2 * $wide_w}] [expr {$core_w - $wide_w}]]
set south_x [list 0 $wide_w [expr {2 * $wide_w}] \
  [expr {3 * $wide_w + $channel}] [expr {3 * $wide_w + $channel + $cl_w}] \
  [expr {$core_w - 2 * $wide_w}] [expr {$core_w - $wide_w}]]
foreach name {lb0 lb1 lb2 ts0 ts1 ts2} x $north_x {
  set inst [find_macro $name]
  set y [expr {$core_h - [um [[$inst getMaster] getHeight]]}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] \
    -orientation R0 -exact
  $inst setPlacementStatus FIRM
}
foreach name {lb5 lb4 lb3 cl0 cl1 er0 er1} x $south_x {
  set inst [find_macro $name]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] $core_y] \
    -orientation MX -exact
  $inst setPlacementStatus FIRM
}

# Rows stop 2 um beside a macro and 6 um in front of its pin edge, which
# leaves the router room to reach the 300 pins of a wide macro on Metal2.
cut_rows -halo_width_x 2 -halo_width_y 6

save_stage floorplan
