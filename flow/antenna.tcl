# Antenna diodes with a 10% margin on the routed database
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage route_repair

set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/reports
file mkdir $reports
set changes [open $reports/antenna_cells.txt w]
puts $changes "# change\tcell\tmaster\tnet or pin"

# Strict antenna ratios
# The kit's rule adds up, layer by layer from Metal1, the metal of each layer
# over the gate area of the net as it stands once that layer is made, and the
# vias alike. The strict form counts a layer as protected, adding nothing,
# only where more than 0.16 um2 of diffusion is joined at that layer or
# below. The router reads much the same ratios from its wires but holds them
# to the limit itself, so its repair leaves gates just under 200. Here each
# net is rebuilt layer by layer from its wires and pin shapes, with the
# library's gate and diffusion areas and the macros' own metal. Overlapping
# shapes count twice and the input pads, which the library gives no
# diffusion, count as unprotected, so the figure is a bound from above.
set antenna_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}
set ::antenna_level {}
foreach name $antenna_layers {
  dict set ::antenna_level $name [dict size $::antenna_level]
}

proc antenna_root {node} {
  upvar parent parent
  while {$parent($node) != $node} {
    set parent($node) $parent($parent($node))
    set node $parent($node)
  }
  return $node
}

proc antenna_add {name key value} {
  upvar $name table
  if {[dict exists $table $key]} {
    dict set table $key [expr {[dict get $table $key] + $value}]
  } else {
    dict set table $key $value
  }
}

proc antenna_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Cumulative metal and via ratio of each gate pin of a net, as a list of
# {iterm metal via}
proc antenna_net_ratios {net} {
  set area_scale [expr {1.0 / ([[ord::get_db_block] getDbUnitsPerMicron] ** 2)}]
  array set parent {}
  set boxes {}
  set gate_area {}
  set diff_area {}
  set node 0

  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set origin [$via getBBox]
        set dx [expr {[$shape xMin] - [$origin xMin]}]
        set dy [expr {[$shape yMin] - [$origin yMin]}]
        foreach box [$via getBoxes] {
          set layer [[$box getTechLayer] getName]
          if {[dict exists $::antenna_level $layer]} {
            lappend boxes [list [dict get $::antenna_level $layer] $node \
              [list [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]]
            set parent($node) $node
            incr node
          }
        }
      } else {
        set layer [[$shape getTechLayer] getName]
        if {[dict exists $::antenna_level $layer]} {
          lappend boxes [list [dict get $::antenna_level $layer] $node [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
          set parent($node) $node
          incr node
        }
      }
    }
  }

  # Pins join on their own shapes. A gate pin brings its gate area and any
  # metal inside the cell that the library gives, a driver its diffusion.
  set gates {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    set gate 0.0
    set diff 0.0
    if {[$mterm hasDefaultAntennaModel]} {
      foreach entry [[$mterm getDefaultAntennaModel] getGateArea] {
        set gate [expr {$gate + [lindex $entry 0]}]
      }
    }
    foreach entry [$mterm getDiffArea] {
      set diff [expr {$diff + [lindex $entry 0]}]
    }
    if {$gate == 0.0 && $diff == 0.0} {
      continue
    }
    set first $node
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {![dict exists $::antenna_level [$layer getName]]} {
        continue
      }
      lappend boxes [list [dict get $::antenna_level [$layer getName]] $node [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]
      set parent($node) $first
      incr node
    }
    if {$node == $first} {
      continue
    }
    dict set gate_area $first $gate
    dict set diff_area $first $diff
    foreach entry [$mterm getPartialMetalArea] {
      lassign $entry area layer
      lappend boxes [list [dict get $::antenna_level [$layer getName]] $node {0 0 0 0} [expr {$area / $area_scale}]]
      set parent($node) $first
      incr node
    }
    if {$gate > 0.0} {
      lappend gates $first $iterm
    }
  }
  if {[llength $gates] == 0} {
    return {}
  }

  set by_level {}
  foreach box $boxes {
    dict lappend by_level [lindex $box 0] $box
  }
  set metal {}
  set cut {}
  set previous {}
  for {set level 0} {$level < [dict size $::antenna_level]} {incr level} {
    set current [expr {[dict exists $by_level $level] ? [dict get $by_level $level] : {}}]
    set count [llength $current]
    for {set i 0} {$i < $count} {incr i} {
      set a [lindex $current $i]
      if {[llength $a] > 3} {
        continue
      }
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        set b [lindex $current $j]
        if {[llength $b] == 3 && [antenna_touch [lindex $a 2] [lindex $b 2]]} {
          set parent([antenna_root [lindex $a 1]]) [antenna_root [lindex $b 1]]
        }
      }
      foreach b $previous {
        if {[llength $b] == 3 && [antenna_touch [lindex $a 2] [lindex $b 2]]} {
          set parent([antenna_root [lindex $a 1]]) [antenna_root [lindex $b 1]]
        }
      }
    }
    set previous $current

    # components at this level
    set component_gate {}
    set component_diff {}
    dict for {pin area} $gate_area {
      set root [antenna_root $pin]
      antenna_add component_gate $root $area
      antenna_add component_diff $root [dict get $diff_area $pin]
    }
    set component_metal {}
    foreach box $current {
      set root [antenna_root [lindex $box 1]]
      if {[llength $box] > 3} {
        set area [lindex $box 3]
      } else {
        lassign [lindex $box 2] x0 y0 x1 y1
        set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
      }
      antenna_add component_metal $root [expr {$area * $area_scale}]
    }
    foreach {pin iterm} $gates {
      set root [antenna_root $pin]
      if {[dict get $component_diff $root] > 0.16 || ![dict exists $component_metal $root]} {
        continue
      }
      set ratio [expr {[dict get $component_metal $root] / [dict get $component_gate $root]}]
      if {$level % 2 == 0} {
        antenna_add metal $pin $ratio
      } else {
        antenna_add cut $pin $ratio
      }
    }
  }

  set result {}
  foreach {pin iterm} $gates {
    lappend result [list $iterm [expr {[dict exists $metal $pin] ? [dict get $metal $pin] : 0.0}] \
                      [expr {[dict exists $cut $pin] ? [dict get $cut $pin] : 0.0}]]
  }
  return $result
}

# Every gate pin over the margin, worst first, as {iterm metal via}
proc antenna_violations {margin} {
  set over {}
  set worst {0.0 0.0}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach item [antenna_net_ratios $net] {
      lassign $item iterm metal via
      set worst [list [expr {max([lindex $worst 0], $metal)}] [expr {max([lindex $worst 1], $via)}]]
      if {$metal > $margin * 200.0 || $via > $margin * 20.0} {
        lappend over $item
      }
    }
  }
  set ::antenna_worst $worst
  return [lsort -real -decreasing -index 1 $over]
}

# Cells that drive nothing
# Repair can leave a buffer whose loads went to other drivers. It goes first,
# with any driver that fed only it, since its pins would count as gates. The
# spare gates drive nothing by design and stay, and so do their ties.
remove_fillers
global_route -start_incremental
set idle 0
set removed 1
while {$removed > 0} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match spare_* [$inst getName]]} {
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
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$iterm isOutputSignal]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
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
    incr idle
  }
}
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
if {$idle > 0} {
  detailed_route -output_drc $reports/antenna_idle_drc.rpt -verbose 1
}
puts "antenna: $idle cells that drove nothing removed"

# Diodes
# Each gate over 90% of a limit gets a diode beside its cell. The router
# then routes the whole net again, which can change its ratios, so the
# rounds go on until no gate is over.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
set untouchable {}
for {set round 1} {1} {incr round} {
  set start [clock seconds]
  set over [antenna_violations 0.9]
  puts [format "antenna: round %d, %d gate pins over 90%% of a limit, worst %.1f of 200 (metal) and %.2f of 20 (via), in %d s" \
    $round [llength $over] {*}$::antenna_worst [expr {[clock seconds] - $start}]]
  if {$round == 1} {
    set first_worst $::antenna_worst
  }
  if {[llength $over] == 0} {
    break
  }
  if {$round > 4} {
    error "antenna: [llength $over] gate pins still over 90% of a limit after [expr {$round - 1}] rounds of diodes"
  }
  remove_fillers
  global_route -start_incremental

  set nets {}
  set moving {}
  foreach item $over {
    lassign $item iterm metal via
    set net [$iterm getNet]
    set inst [$iterm getInst]
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend untouchable $net
    }
    set diode [odb::dbInst_create $block $diode_master antenna_diode_$diodes]
    [$diode findITerm A] connect $net
    lassign [inst_center $inst] x y
    place_in_row $diode $x $y PLACED
    lappend moving $diode
    lappend nets $net
    puts $changes [format "added\tantenna_diode_%d\tsg13g2_antennanp\t%s/%s on %s, %.1f metal, %.2f via" \
      $diodes [$inst getName] [[$iterm getMTerm] getName] [$net getName] $metal $via]
    incr diodes
  }

  # only the diodes move
  legalize_only $moving
  global_connect

  foreach net [lsort -unique $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  global_connect
  detailed_route -output_drc $reports/antenna_drc_$round.rpt -verbose 1
}
foreach net [lsort -unique $untouchable] {
  $net setDoNotTouch 1
}
close $changes
puts [format "antenna: %d diodes, worst gate %.1f before and %.1f after (metal, of 200), %.2f and %.2f (via, of 20)" \
  $diodes [lindex $first_worst 0] [lindex $::antenna_worst 0] [lindex $first_worst 1] [lindex $::antenna_worst 1]]
source $root/tools/hooks/wiring.tcl
check_antennas

save_stage antenna
