# Global placement, then the four west-to-east group stripes with their clocks
source [file dirname [info script]]/setup.tcl
load_stage trunk

set block [ord::get_db_block]
load_constraints
set_parasitics
set_layout_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Pin registers beside their SRAM pins. The read data leaves the macro 7.35 ns
# after the clock, which leaves about 1.5 ns for the wire to its register and
# the setup time, so that register must stand at the pin. The write registers
# need hold delay at the fast corner, which is cheapest there too. Each
# register is packed into the free row in front of the macro's pin edge
# nearest its pins (their mean, for one that drives several), and is held
# there through global placement.
set row_h 3.78
set pinned {}
set core_x0 [um [[$block getCoreArea] xMin]]
set core_x1 [um [[$block getCoreArea] xMax]]
set core_y [um [[$block getCoreArea] yMin]]
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set targets [dict create]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set flops {}
      foreach load [net_loads $net] {
        if {[regexp {^sg13g2_s?df} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "D"} {
          lappend flops [$load getInst]
        }
      }
    } else {
      set driver [net_driver $net]
      set flops {}
      if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
          lappend flops $inst
        } elseif {[regexp {^sg13g2_(and2|nor2b|nand2|nor2)} [[$inst getMaster] getName]]} {
          foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
              set source [net_driver [$input getNet]]
              if {$source ne "NULL" && [regexp {^sg13g2_s?df} [[[$source getInst] getMaster] getName]]} {
                lappend flops [$source getInst]
              }
            }
          }
        }
      }
    }
    foreach flop $flops {
      if {![$flop isFixed]} {
        dict lappend targets [$flop getName] $x
      }
    }
  }
  set box [$macro getBBox]
  set north [expr {[$macro getOrient] eq "R0"}]
  if {$north} {
    set edge [expr {$core_y + floor(([um [$box yMin]] - 6.0 - $core_y) / $row_h) * $row_h - $row_h / 2}]
  } else {
    set edge [expr {$core_y + ceil(([um [$box yMax]] + 6.0 - $core_y) / $row_h) * $row_h + $row_h / 2}]
  }
  set step [expr {$north ? -$row_h : $row_h}]
  set taken [dict create]
  set order {}
  dict for {name xs} $targets {
    lappend order [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $name]
  }
  set packed 0
  foreach item [lsort -real -index 0 $order] {
    lassign $item x name
    set flop [$block findInst $name]
    set width [um [[$flop getMaster] getWidth]]
    for {set row 0} {$row < 20} {incr row} {
      set y [expr {$edge + $row * $step}]
      set spans [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}]
      set best ""
      foreach start [concat [list [expr {$x - $width / 2}]] [lmap span $spans {lindex $span 1}] \
          [lmap span $spans {expr {[lindex $span 0] - $width}}]] {
        set start [expr {floor($start / 0.48) * 0.48}]
        if {$start < max([um [$box xMin]] - 20.0, $core_x0) || $start + $width > min([um [$box xMax]] + 20.0, $core_x1)} {
          continue
        }
        set free 1
        foreach span $spans {
          if {$start < [lindex $span 1] && [lindex $span 0] < $start + $width} {
            set free 0
            break
          }
        }
        if {$free && ($best eq "" || abs($start - $x) < abs($best - $x))} {
          set best $start
        }
      }
      if {$best ne ""} {
        dict lappend taken $row [list $best [expr {$best + $width + 0.48}]]
        place_in_row $flop $best $y
        lappend pinned $flop
        incr packed
        break
      }
    }
  }
  puts "pins: [$macro getName] has $packed pin registers beside its pins"
}

# Video I/O registers
# The first registers behind the video input pads and the registers that
# drive the video output pads stand just inside the core edge beside their
# own pads, and are held there through global placement. Left to the placer,
# the input registers sat 1.4 mm into the band.
set occupied [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [string match CORE* [[$inst getMaster] getType]]} {
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Finds the free site nearest a point for a cell, over the rows within
# 300 um of its height, and fixes the cell there.
proc place_near {inst x y} {
  upvar occupied occupied
  set width [[$inst getMaster] getWidth]
  set px [dbu $x]
  set py [dbu $y]
  set best ""
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $py)}]
    if {$dy > [dbu 300.0]} {
      continue
    }
    set step [[$row getSite] getWidth]
    set spans [expr {[dict exists $occupied [$box yMin]] ? [dict get $occupied [$box yMin]] : {}}]
    set starts [list [expr {$px - $width / 2}]]
    foreach span $spans {
      lappend starts [expr {[lindex $span 1] + $step - 1}] [expr {[lindex $span 0] - $width}]
    }
    foreach start $starts {
      set start [expr {min(max($start, [$box xMin]), [$box xMax] - $width)}]
      set start [expr {[$box xMin] + (($start - [$box xMin]) / $step) * $step}]
      set free 1
      foreach span $spans {
        if {$start < [lindex $span 1] && [lindex $span 0] < $start + $width} {
          set free 0
          break
        }
      }
      set cost [expr {abs($start + $width / 2 - $px) + $dy}]
      if {$free && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $start [$box yMin]]
      }
    }
  }
  if {$best eq ""} {
    error "no free site near $x $y for [$inst getName]"
  }
  lassign $best cost start row_y
  place_in_row $inst [um $start] [um [expr {$row_y + 1}]]
  dict lappend occupied $row_y [list $start [expr {$start + $width}]]
  return [um $cost]
}

# First registers behind the video input pads, each after its pad, through
# the gates between
proc video_in_registers {} {
  set pairs {}
  foreach pad [[ord::get_db_block] getInsts] {
    if {![regexp {^u_pad_vin_(data\d|valid|lsync|psync)$} [$pad getName]]} {
      continue
    }
    set found 0
    set front [list [[$pad findITerm p2c] getNet]]
    for {set depth 0} {$depth < 4 && [llength $front] > 0} {incr depth} {
      set next {}
      foreach net $front {
        foreach iterm [net_loads $net] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[regexp {^sg13g2_s?df} [$master getName]]} {
            if {[[$iterm getMTerm] getName] eq "D"} {
              lappend pairs $pad $inst
              incr found
            }
          } elseif {[string match CORE* [$master getType]] && ![$master isSequential]} {
            set out [output_net $inst]
            if {$out ne "NULL"} {
              lappend next $out
            }
          }
        }
      }
      set front $next
    }
    if {$found == 0} {
      error "no register behind [$pad getName]"
    }
  }
  return $pairs
}

set core_box [$block getCoreArea]
foreach {side pairs} [list west [video_in_registers] east [video_out_registers]] {
  set edge [um [expr {$side eq "west" ? [$core_box xMin] : [$core_box xMax]}]]
  set farthest 0.0
  foreach {pad flop} $pairs {
    set distance [place_near $flop $edge [lindex [inst_center $pad] 1]]
    set farthest [expr {max($farthest, $distance)}]
    lappend pinned $flop
  }
  puts [format "video: %d %s registers beside their pads, at most %.0f um off" \
    [expr {[llength $pairs] / 2}] $side $farthest]
}

# The tclk delay line is a chain of buffers in function, which the timing
# driven placer's buffer removal took out (six of each tap's seven cells), so
# its cells are held before placement.
set held 0
foreach inst [$block getInsts] {
  if {[string match "*u_clock_ctrl.u_delay*" [$inst getName]]} {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "delay line: $held cells held"

# The chip reset net is kept from the placer's buffering, which strung its
# 3,900 loads on a chain of 48 buffers. The place stage builds its tree.
set reset_net [output_net [$block findInst u_core.u_reset_sync.u_bypass.u_cell]]
$reset_net setDoNotTouch 1

# The nets from the video output registers to their pads are kept from it
# too. Left to it, each got a pair of inverters, which the place stage's
# hold on the register's own net then missed: the pairs stayed on whichever
# outputs the setup repair did not strip them from, with three cells between
# register and pad. The place stage holds these nets from then on.
set video_out_nets {}
foreach {pad flop} [video_out_registers] {
  set net [[$flop findITerm Q] getNet]
  if {[[$pad findITerm c2p] getNet] ne $net} {
    error "[$flop getName] does not drive [$pad getName] directly before placement"
  }
  $net setDoNotTouch 1
  lappend video_out_nets $net
}

# The band holds about a quarter of cell area over free area, so a target of
# 0.5 keeps related logic together and leaves the rest of the band empty.
global_placement -timing_driven -density 0.5 -pad_left 1 -pad_right 1
$reset_net setDoNotTouch 0
foreach net $video_out_nets {
  $net setDoNotTouch 0
}
puts "video: [llength $video_out_nets] output register nets held through global placement"

# Spare groups
# A group stands at every point of a 200 um grid over the standard-cell area,
# so a metal-only fix finds one within about 150 um. The groups come in
# before the stripes are cut, so the spare flops are counted, clocked and
# chained like any other flop, and detailed placement legalizes them with the
# logic. Every gate input is tied to a tie of its own group, eight pins a tie
# at most, and every gate output stays open. A grid point inside a macro gets
# no group. One in a macro halo, a pin register cluster or beside a trunk cell
# moves to the nearest rows that are free.
set db [ord::get_db]
set spare_masters {
  sdfrbp sg13g2_sdfrbp_1  tielo sg13g2_tielo  tiehi sg13g2_tiehi  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1  inv sg13g2_inv_1  a21oi sg13g2_a21oi_1  o21ai sg13g2_o21ai_1
  mux2 sg13g2_mux2_1  xor2 sg13g2_xor2_1  buf4 sg13g2_buf_4  dlygate sg13g2_dlygate4sd3_1
}
set spare_rows {
  {sdfrbp_0 tielo_0 nand2_0 nand2_1 nor2_0 nor2_1 inv_0 inv_1}
  {sdfrbp_1 tielo_1 a21oi_0 o21ai_0 mux2_0 xor2_0 buf4_0 dlygate_0 tielo_2 tiehi_0}
}
set spare_gap [dbu 0.48]
set spare_width 0
foreach row $spare_rows {
  set width 0
  foreach cell $row {
    set master [$db findMaster [dict get $spare_masters [lindex [split $cell _] 0]]]
    incr width [expr {[$master getWidth] + $spare_gap}]
  }
  set spare_width [expr {max($spare_width, $width)}]
}

# keep-outs
set row_pitch [dbu 3.78]
set macro_boxes {}
set keepout_bins [dict create]
set bin_size [dbu 50.0]
proc add_keepout {x0 y0 x1 y1} {
  upvar #0 keepout_bins bins bin_size size
  for {set bx [expr {$x0 / $size}]} {$bx <= $x1 / $size} {incr bx} {
    for {set by [expr {$y0 / $size}]} {$by <= $y1 / $size} {incr by} {
      dict lappend bins "$bx,$by" [list $x0 $y0 $x1 $y1]
    }
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isBlock]} {
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set halo [dbu 6.0]
  } elseif {[string match CORE* [[$inst getMaster] getType]] && [$inst isFixed]} {
    set halo [dbu 5.0]
  } else {
    continue
  }
  add_keepout [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  add_keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Pad registers
# Cells up to three gates from a pad, through nets of 16 loads at most, are
# kept clear too. A reach group once landed on the SPI cells at the north
# channel mouth, and the MISO clock gate then stood 8.6 um from its flop
# instead of 1.4, which cost spi_miso 20 ps of its margin.
set pad_cells {}
foreach pad [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$pad getMaster] getName]]} {
    continue
  }
  set front {}
  foreach pin {p2c c2p} {
    set iterm [$pad findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend front [$iterm getNet]
    }
  }
  for {set depth 0} {$depth < 3 && [llength $front] > 0} {incr depth} {
    set next {}
    foreach net $front {
      if {[llength [$net getITerms]] > 17 || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $pad || ![string match CORE* [[$inst getMaster] getType]] || $inst in $pad_cells} {
          continue
        }
        lappend pad_cells $inst
        foreach other [$inst getITerms] {
          if {$other ne $iterm && [$other getNet] ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
}
foreach inst $pad_cells {
  set box [$inst getBBox]
  add_keepout [expr {[$box xMin] - [dbu 5.0]}] [expr {[$box yMin] - [dbu 5.0]}] \
    [expr {[$box xMax] + [dbu 5.0]}] [expr {[$box yMax] + [dbu 5.0]}]
}
puts "spares: [llength $pad_cells] cells beside the pads kept clear"

set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

proc spare_site_free {x y} {
  upvar #0 row_spans row_spans keepout_bins bins bin_size size spare_width width row_pitch pitch
  set x1 [expr {$x + $width}]
  set y1 [expr {$y + 2 * $pitch}]
  foreach row_y [list $y [expr {$y + $pitch}]] {
    if {![dict exists $row_spans $row_y]} {
      return 0
    }
    set inside 0
    foreach span [dict get $row_spans $row_y] {
      if {[lindex $span 0] <= $x && $x1 <= [lindex $span 1]} {
        set inside 1
      }
    }
    if {!$inside} {
      return 0
    }
  }
  for {set bx [expr {$x / $size}]} {$bx <= $x1 / $size} {incr bx} {
    for {set by [expr {$y / $size}]} {$by <= $y1 / $size} {incr by} {
      if {![dict exists $bins "$bx,$by"]} {
        continue
      }
      foreach box [dict get $bins "$bx,$by"] {
        if {$x < [lindex $box 2] && [lindex $box 0] < $x1 && $y < [lindex $box 3] && [lindex $box 1] < $y1} {
          return 0
        }
      }
    }
  }
  return 1
}

# search offsets, nearest first, up to 150 um off the wanted point
set offsets {}
for {set dy -40} {$dy <= 40} {incr dy} {
  for {set dx -15} {$dx <= 15} {incr dx} {
    set distance [expr {hypot($dx * 10.0, $dy * 3.78)}]
    if {$distance <= 150.0} {
      lappend offsets [list $distance [dbu [expr {$dx * 10.0}]] [expr {$dy * $row_pitch}]]
    }
  }
}
set offsets [lsort -real -index 0 $offsets]

# connections shared by every group
set clock_root [output_net [lindex [group_muxes] 0]]
if {[$clock_root isDoNotTouch]} {
  error "spares: the PCLK root [$clock_root getName] is kept from changes"
}
set scan_tie [$block findNet scan_tie_lo]
set core_box [$block getCoreArea]

# Free origin nearest a point, as {x y distance_um}
proc spare_origin {x y} {
  global offsets core_box spare_gap spare_width row_pitch
  set base_x [expr {$x - $spare_width / 2}]
  set base_y [expr {[$core_box yMin] + (($y - $row_pitch - [$core_box yMin]) / $row_pitch) * $row_pitch}]
  foreach offset $offsets {
    lassign $offset distance dx dy
    set origin_x [expr {[$core_box xMin] + (($base_x + $dx - [$core_box xMin]) / $spare_gap) * $spare_gap}]
    if {[spare_site_free $origin_x [expr {$base_y + $dy}]]} {
      return [list $origin_x [expr {$base_y + $dy}] $distance]
    }
  }
  error "spares: no free rows within 150 um of [um $x] [um $y]"
}

# One group at an origin; returns its centre
proc spare_group {group origin} {
  global block db spare_masters spare_rows spare_gap spare_width row_pitch clock_root scan_tie reset_net
  set prefix [format "spare_g%03d" $group]
  set cells [dict create]
  foreach row $spare_rows line {0 1} {
    set x [lindex $origin 0]
    set y [expr {[lindex $origin 1] + $line * $row_pitch}]
    foreach cell $row {
      set master [$db findMaster [dict get $spare_masters [lindex [split $cell _] 0]]]
      set inst [odb::dbInst_create $block $master ${prefix}_$cell]
      place_in_row $inst [um $x] [um [expr {$y + 1}]] PLACED
      dict set cells $cell $inst
      incr x [expr {[$master getWidth] + $spare_gap}]
    }
  }

  # ties
  set ties {}
  foreach {cell pin net} {tielo_0 L_LO lo0 tielo_1 L_LO lo1 tielo_2 L_LO lo2 tiehi_0 L_HI hi} {
    set tie_net [odb::dbNet_create $block ${prefix}_$net]
    [[dict get $cells $cell] findITerm $pin] connect $tie_net
    dict set ties $net $tie_net
  }
  set low {lo0 lo1 lo2}
  set loads {lo0 0 lo1 0 lo2 0 hi 0}
  foreach cell [lsort [dict keys $cells]] {
    set kind [lindex [split $cell _] 0]
    if {$kind in {tielo tiehi}} {
      continue
    }
    foreach iterm [[dict get $cells $cell] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {$kind eq "sdfrbp" && [[$iterm getMTerm] getName] ne "D"} {
        continue
      }
      if {$kind eq "nand2"} {
        set tie hi
      } else {
        set tie [lindex $low 0]
        if {[dict get $loads $tie] == 8} {
          set low [lrange $low 1 end]
          set tie [lindex $low 0]
        }
      }
      $iterm connect [dict get $ties $tie]
      dict incr loads $tie
    }
  }
  dict for {tie count} $loads {
    if {$count > 8} {
      error "spares: tie $prefix $tie drives $count pins"
    }
  }

  # flops on a PCLK root, the chip reset and the scan tie until stitching
  foreach cell {sdfrbp_0 sdfrbp_1} {
    set flop [dict get $cells $cell]
    [$flop findITerm CLK] connect $clock_root
    [$flop findITerm RESET_B] connect $reset_net
    $scan_tie setDoNotTouch 0
    [$flop findITerm SCD] connect $scan_tie
    [$flop findITerm SCE] connect $scan_tie
    $scan_tie setDoNotTouch 1
  }
  dict for {cell inst} $cells {
    if {![string match sdfrbp* $cell]} {
      $inst setDoNotTouch 1
    }
  }
  dict for {net tie_net} $ties {
    $tie_net setDoNotTouch 1
  }
  return [list [expr {[lindex $origin 0] + $spare_width / 2}] [expr {[lindex $origin 1] + $row_pitch}]]
}

# Grid groups
# The grid is centred on the band of full-width rows between the macro rows,
# where nearly all logic stands. Laid from the core's corner instead, it left
# the band's bottom rows 170 um from a group.
set grid [dbu 200.0]
set band {}
dict for {row_y spans} $row_spans {
  set length 0
  foreach span $spans {
    incr length [expr {[lindex $span 1] - [lindex $span 0]}]
  }
  if {$length >= 0.9 * ([$core_box xMax] - [$core_box xMin])} {
    lappend band $row_y
  }
}
set band_middle [expr {([tcl::mathfunc::min {*}$band] + [tcl::mathfunc::max {*}$band] + $row_pitch) / 2}]
set rows_below [expr {int(ceil(($band_middle - $grid / 2 - [$core_box yMin]) / double($grid)))}]
set centres {}
set moved 0
set farthest 0.0
for {set gy [expr {$band_middle - $grid / 2 - $rows_below * $grid}]} {$gy < [$core_box yMax]} {incr gy $grid} {
  if {$gy < [$core_box yMin]} {
    continue
  }
  for {set gx [expr {[$core_box xMin] + $grid / 2}]} {$gx < [$core_box xMax]} {incr gx $grid} {
    set in_macro 0
    foreach box $macro_boxes {
      if {[lindex $box 0] <= $gx && $gx < [lindex $box 2] && [lindex $box 1] <= $gy && $gy < [lindex $box 3]} {
        set in_macro 1
      }
    }
    if {$in_macro} {
      continue
    }
    set origin [spare_origin $gx $gy]
    if {[lindex $origin 2] > 0} {
      incr moved
      set farthest [expr {max($farthest, [lindex $origin 2])}]
    }
    lappend centres [spare_group [llength $centres] $origin]
  }
}
set grid_groups [llength $centres]

# Reach
# The grid leaves the channels between the macros uncovered at their mouths
# on the core edge, where the SPI cells and the scan retiming flops stood
# over 300 um from a group. Every row is sampled every 20 um, and a group goes
# beside the sample farthest from any group until none is over 150 um away.
set samples {}
dict for {row_y spans} $row_spans {
  if {(($row_y - [$core_box yMin]) / $row_pitch) % 5 != 0} {
    continue
  }
  foreach span $spans {
    for {set x [lindex $span 0]} {$x < [lindex $span 1]} {incr x [dbu 20.0]} {
      lappend samples [list $x [expr {$row_y + $row_pitch / 2}]]
    }
  }
}
set reach {}
foreach sample $samples {
  lassign $sample x y
  set nearest 1e12
  foreach centre $centres {
    set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
  }
  lappend reach $nearest
}
while {1} {
  set worst [tcl::mathfunc::max {*}$reach]
  if {$worst <= [dbu 150.0]} {
    break
  }
  if {[llength $centres] - $grid_groups >= 20} {
    error "spares: rows still [format %.0f [um $worst]] um from a group after 20 added groups"
  }
  lassign [lindex $samples [lsearch -exact -real $reach $worst]] x y
  set centre [spare_group [llength $centres] [spare_origin $x $y]]
  lappend centres $centre
  puts [format "spares: group %d at %.0f %.0f for rows %.0f um from a group" [expr {[llength $centres] - 1}] \
    [um [lindex $centre 0]] [um [lindex $centre 1]] [um $worst]]
  set reach [lmap sample $samples distance $reach {
    expr {min($distance, hypot([lindex $sample 0] - [lindex $centre 0], [lindex $sample 1] - [lindex $centre 1]))}
  }]
}
set group [llength $centres]
odb::dbIntProperty_create $block spare_groups $group
global_connect
puts [format "spares: %d groups of %d cells, %d on the grid (%d moved off their point, at most %.0f um) and %d for reach,\
  every row within %.0f um of a group" $group [llength [concat {*}$spare_rows]] $grid_groups $moved $farthest \
  [expr {$group - $grid_groups}] [um [tcl::mathfunc::max {*}$reach]]]
foreach flop $pinned {
  $flop setPlacementStatus PLACED
}

set muxes [group_muxes]

# Chain flops per stripe: the PCLK flops, plus the SPI flops and one added
# flop in stripe 2, whose shift clock tap the SPI mux shares. The eight chains
# get L or L+1 flops each, and each stripe holds two of them.
set spi_flops [spi_flops]
set units {}
foreach mux $muxes {
  lappend units {*}[clock_units [output_net $mux]]
}
set pclk_count 0
foreach unit $units {
  incr pclk_count [llength [lindex $unit 1]]
}
set total [expr {$pclk_count + [llength $spi_flops] + 1}]
set length [expr {$total / 8}]
set extra [expr {$total % 8}]
set chain_lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend chain_lengths [expr {$length + ($chain < $extra ? 1 : 0)}]
}
set targets {}
for {set group 0} {$group < 4} {incr group} {
  set target [expr {[lindex $chain_lengths [expr {2 * $group}]] + [lindex $chain_lengths [expr {2 * $group + 1}]]}]
  if {$group == 2} {
    set target [expr {$target - [llength $spi_flops] - 1}]
  }
  lappend targets $target
}

# Units are taken from east to west, group 0 first. A unit that would
# overshoot a stripe's count is put back for the next stripe, and single
# flops just west of it fill the count exactly.
set order {}
set macros {}
foreach unit $units {
  set inst [[lindex $unit 0] getInst]
  set item [list [lindex [inst_center $inst] 0] $unit]
  if {[$inst isBlock]} {
    lappend macros $item
  } else {
    lappend order $item
  }
}
set order [lsort -real -decreasing -index 0 $order]
set groups {}
set pending $order
for {set group 0} {$group < 4} {incr group} {
  set count 0
  set deferred {}
  set members {}
  set rest {}
  set target [lindex $targets $group]
  foreach item $pending {
    set size [llength [lindex [lindex $item 1] 1]]
    if {$group < 3 && $count + $size > $target} {
      if {$count < $target} {
        lappend deferred $item
      } else {
        lappend rest $item
      }
      continue
    }
    lappend members $item
    incr count $size
  }
  set pending [lsort -real -decreasing -index 0 [concat $deferred $rest]]
  lappend groups $members
  puts [format "stripes: group %d holds %d flops against %d" $group $count $target]
}

# Each SRAM joins the stripe that holds its centre, with its pin registers.
set bounds {}
for {set group 0} {$group < 3} {incr group} {
  set west [lindex [lsort -real -index 0 [lindex $groups $group]] 0 0]
  set east [lindex [lsort -real -index 0 [lindex $groups [expr {$group + 1}]]] end 0]
  lappend bounds [expr {($west + $east) / 2.0}]
}
foreach item $macros {
  set group 0
  while {$group < 3 && [lindex $item 0] < [lindex $bounds $group]} {
    incr group
  }
  lset groups $group [concat [lindex $groups $group] [list $item]]
}
puts "stripes: boundaries [lmap x $bounds {format %.0f $x}] um"

# each unit's clock pin to its group's mux
for {set group 0} {$group < 4} {incr group} {
  set net [output_net [lindex $muxes $group]]
  set xs {}
  foreach item [lindex $groups $group] {
    set iterm [lindex [lindex $item 1] 0]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
    if {[llength [lindex [lindex $item 1] 1]] > 0} {
      lappend xs [lindex $item 0]
    }
  }
  set xs [lsort -real $xs]
  set west [lindex $xs 0]
  set east [lindex $xs end]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  puts [format "stripes: group %d spans %.0f to %.0f um, median %.0f um" $group $west $east $middle]

  # The mux moves to the trunk tap nearest the stripe's median flop.
  set mux [lindex $muxes $group]
  set best ""
  foreach inst [$block getInsts] {
    if {[string match pclk_trunk_buf_* [$inst getName]]} {
      set x [lindex [inst_center $inst] 0]
      if {$best eq "" || abs($x - $middle) < abs([lindex [inst_center $best] 0] - $middle)} {
        set best $inst
      }
    }
  }
  set tap [output_net $best]
  $mux setDoNotTouch 0
  foreach iterm [$mux getITerms] {
    set old [$iterm getNet]
    if {$old ne "NULL" && [string match pclk_trunk_* [$old getName]]} {
      $old setDoNotTouch 0
      $tap setDoNotTouch 0
      $iterm disconnect
      $iterm connect $tap
      $old setDoNotTouch 1
      $tap setDoNotTouch 1
    }
  }
  $mux setDoNotTouch 1
  $mux setPlacementStatus PLACED
  place_in_row $mux [um [[$best getBBox] xMin]] [expr {[lindex [inst_center $best] 1] + 3.78}]
  puts "stripes: group $group mux at [$best getName]"
}

# Delay line
# Each seven-cell segment of the tclk delay line lies in a row beside the mux
# that takes its tap, one row under the trunk buffer. Wherever the placer put
# them, the segments stretched over a millimetre each, and the weak delay
# cells driving those wires made each step 3.4 ns at the typical corner. The
# last cell of a segment drives the long wire to the next segment, so it is
# sized up to a buf_8 and keeps the step near 2.5 ns.
set db [ord::get_db]
foreach k {1 2 3} {
  set mux [lindex $muxes $k]
  lassign [inst_center $mux] mux_x mux_y
  set x [expr {[um [[$mux getBBox] xMin]] + 12.0}]
  for {set stage 0} {$stage < 7} {incr stage} {
    set cell [$block findInst "u_core.u_clock_ctrl.u_delay$k.g_stage\\\[$stage\\\].u_cell"]
    if {$cell eq "NULL"} {
      error "no cell $stage in delay line segment $k"
    }
    if {$stage == 6} {
      $cell setDoNotTouch 0
      $cell swapMaster [$db findMaster sg13g2_buf_8]
      $cell setDoNotTouch 1
    }
    place_in_row $cell $x [expr {$mux_y - 7.56}]
    set x [expr {$x + [um [[$cell getMaster] getWidth]] + 0.48}]
  }
  puts [format "delay line: segment %d beside group %d mux at %.0f um" $k $k $mux_x]
}

# Trunk buffers east of the last tap in use would clock nothing, so they go.
set last 0
foreach net [$block getNets] {
  if {[regexp {^pclk_trunk_(\d+)$} [$net getName]]} {
    foreach iterm [net_loads $net] {
      if {![string match pclk_trunk_buf_* [[$iterm getInst] getName]]} {
        set last [expr {max($last, [string range [$net getName] 11 end])}]
      }
    }
  }
}
set index [expr {$last + 1}]
while {[$block findInst pclk_trunk_buf_$index] ne "NULL"} {
  incr index
}
for {incr index -1} {$index > $last} {incr index -1} {
  set buffer [$block findInst pclk_trunk_buf_$index]
  set net [$block findNet pclk_trunk_$index]
  set feed [$block findNet pclk_trunk_[expr {$index - 1}]]
  foreach object [list $buffer $net $feed] {
    $object setDoNotTouch 0
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
  $feed setDoNotTouch 1
}
puts "stripes: trunk ends at pclk_trunk_buf_$last"

write_verilog $build/gplace.v
save_stage gplace
