# Views, parasitics and common settings, sourced by every stage

set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
if {[info exists ::env(FLOW_BUILD)]} {
  set build [file normalize $::env(FLOW_BUILD)]
} else {
  set build $root/build/flow
}
file mkdir $build

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# technology and cells
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef

# The platform carries no 512x16 SRAM, so that view comes from the kit itself.
set sram_cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}
foreach cell $sram_cells {
  read_lef $sram_kit/lef/$cell.lef
}

# Liberty by corner. Stages up to placement time the slow corner alone; a
# stage that sets corners to {slow fast} before sourcing this file gets both.
if {![info exists corners]} {
  set corners slow
}
set corner_suffix {
  slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
  fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
}
set corner_option {}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  if {[llength $corners] > 1} {
    set corner_option [list -corner $corner]
  }
  set suffix [dict get $corner_suffix $corner]
  read_liberty {*}$corner_option $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
  read_liberty {*}$corner_option $platform/lib/sg13g2_io_[dict get $suffix io].lib
  foreach cell $sram_cells {
    read_liberty {*}$corner_option $sram_kit/lib/${cell}_[dict get $suffix sram].lib
  }
}

proc load_stage {name} {
  global build
  read_db $build/$name.odb
}

proc save_stage {name} {
  global build
  write_db $build/$name.odb
  write_def $build/$name.def
}

# Via resistances
# The platform's RC settings give Via1 to Via4 2 ohm and the top vias a tenth
# of their resistance, which the database keeps. Sign-off and the hand-off
# views take each cut layer's resistance from the technology LEF (20 ohm on
# Via1 to Via4), so every estimate and extraction here does too: the timer's
# via values for estimates, and the database's cut layers for the extraction.
proc lef_via_resistances {} {
  global platform
  set lef [open $platform/lef/sg13g2_tech.lef]
  set layer ""
  set ohms {}
  foreach line [split [read $lef] "\n"] {
    if {[regexp {^LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {[regexp {^END\s} $line]} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer ne "NULL" && [$tech_layer getType] eq "CUT"} {
        dict set ohms $layer $value
      }
    }
  }
  close $lef
  if {[dict size $ohms] != 7} {
    error "cut layer resistances in the technology LEF: $ohms"
  }
  return $ohms
}

proc set_via_resistances {} {
  set unit [sta::unit_scale resistance]
  dict for {layer ohms} [lef_via_resistances] {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    set_layer_rc -via $layer -resistance [expr {$ohms / $unit}]
  }
}

# Wire estimates
# Sign-off scales the extracted capacitance by 1.12 at the slow corner and by
# 0.88 at the fast one. The estimates take the platform's values with the same
# scale at each corner, because a weak driver on a long net slows by that 12%
# at sign-off, which repair on unscaled estimates did not see.
set signoff_cap_scale {slow 1.12 fast 0.88}

proc set_parasitics {} {
  global platform corners signoff_cap_scale
  source $platform/setRC.tcl
  set_via_resistances

  set rc [open $platform/setRC.tcl]
  set text [read $rc]
  close $rc
  foreach corner $corners {
    set scale [dict get $signoff_cap_scale $corner]
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach {line layer ohms farads} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
      set_layer_rc -layer $layer -resistance $ohms -capacitance [expr {$farads * $scale}] {*}$option
    }
    foreach {line kind ohms farads} [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text] {
      set_wire_rc -$kind -resistance $ohms -capacitance [expr {$farads * $scale}] {*}$option
    }
  }
}

# The bond pads' abstracts carry their pin on every layer from Metal2 to
# TopMetal2, and the extraction prices those stacked plates of one net as
# 1.6 pF of wire on each pad net. The real pad is one piece of metal joined
# by vias, and sign-off does not count it, so the plates are left out: the
# bond pads are taken off their nets for the extraction and put back after,
# which leaves each pad net with its pin loads alone.
proc extract_routed {} {
  global platform
  set moved {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          lappend moved $iterm $net
          $iterm disconnect
        }
      }
    }
  }
  set_via_resistances
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  foreach {iterm net} $moved {
    $iterm connect $net
  }
}

# netlist and placement helpers shared by the stages
proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pad_net {pad pin} {
  set inst [[ord::get_db_block] findInst $pad]
  if {$inst eq "NULL"} {
    error "no pad $pad"
  }
  return [[$inst findITerm $pin] getNet]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Legalizes the given cells while every other placed cell stays where it is.
proc legalize_only {moving} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $moving} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Puts a cell on the row under the point, snapped to a site, in the row's
# orientation, and fixes it there.
proc place_in_row {inst x y {status FIRM}} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[dbu $y] >= [$box yMin] && [dbu $y] < [$box yMax] && [dbu $x] >= [$box xMin] && [dbu $x] < [$box xMax]} {
      set site [$row getSite]
      set step [$site getWidth]
      set sx [expr {[$box xMin] + (([dbu $x] - [$box xMin]) / $step) * $step}]
      $inst setOrient [$row getOrient]
      $inst setLocation $sx [$box yMin]
      $inst setPlacementStatus $status
      return
    }
  }
  error "no row at $x $y for [$inst getName]"
}

# Finds the four group clock muxes from the netlist's structure: each has
# PCLK on one data input and a tap of the tclk delay line on the other. The
# tap with the fewest delay cells is group 0, the east group.
proc group_muxes {} {
  set pclk [pad_net u_pad_vin_clk p2c]
  set tclk [pad_net u_pad_tclk p2c]
  set depth [dict create [$tclk getName] 0]
  set front [list $tclk]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
          set out [output_net $inst]
          if {$out ne "NULL" && ![dict exists $depth [$out getName]]} {
            dict set depth [$out getName] [expr {[dict get $depth [$net getName]] + 1}]
            lappend next $out
          }
        }
      }
    }
    set front $next
  }
  set pclk_loads [net_loads $pclk]
  foreach net [[ord::get_db_block] getNets] {
    if {[string match pclk_trunk_* [$net getName]]} {
      lappend pclk_loads {*}[net_loads $net]
    }
  }
  set found {}
  foreach iterm $pclk_loads {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_mux2} [[$inst getMaster] getName]]} {
      continue
    }
    set other [$inst findITerm [expr {[[$iterm getMTerm] getName] eq "A0" ? "A1" : "A0"}]]
    set net [$other getNet]
    if {$net ne "NULL" && [dict exists $depth [$net getName]]} {
      lappend found [list [dict get $depth [$net getName]] $inst]
    }
  }
  set muxes {}
  foreach item [lsort -integer -index 0 $found] {
    lappend muxes [lindex $item 1]
  }
  if {[llength $muxes] != 4} {
    error "found [llength $muxes] group clock muxes, not 4"
  }
  return $muxes
}

# Mean clock arrival of a group's registers, late, at one corner. Every
# fifth flop is sampled, which is close enough for the mean.
proc clock_arrival {pin scene} {
  sta::with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
  if {[regexp {\(pclk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return $late
  }
  return ""
}

proc group_mean {mux scene} {
  set times {}
  set count 0
  set front [list [output_net $mux]]
  while {[llength $front] > 0} {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    foreach iterm [net_loads $net] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|s?lgcp)} $master]} {
        lappend front [output_net $inst]
      } elseif {[regexp {^sg13g2_s?df} $master] && [incr count] % 5 == 0} {
        set time [clock_arrival [get_pins [$inst getName]/CLK] $scene]
        if {$time ne ""} {
          lappend times $time
        }
      }
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Flops and clock gates hanging on a clock net, each as a unit that moves to
# a group whole: a flop alone, or a clock gate with every flop behind it.
proc clock_units {net} {
  set units {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend units [list $iterm [list $inst]]
    } elseif {[regexp {^sg13g2_s?lgcp} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      set flops {}
      foreach load [net_loads [output_net $inst]] {
        set flop [$load getInst]
        if {[regexp {^sg13g2_s?df} [[$flop getMaster] getName]]} {
          lappend flops $flop
        }
      }
      lappend units [list $iterm $flops]
    } elseif {[[$inst getMaster] isBlock]} {
      lappend units [list $iterm {}]
    }
  }
  return $units
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# worst slacks of each corner, in ns
proc report_timing_summary {stage} {
  foreach scene [lmap scene [sta::scenes] {$scene name}] {
    puts [format "%s: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $stage $scene \
      [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
      [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
  }
}

# A mode's constraints in sign-off's order: board and derates, the mode with
# its speed grade (DSR_GRADE), then the metal of the pads on the port nets
proc load_constraints {{mode func}} {
  global root
  foreach part [list common $mode pads] {
    read_sdc $root/constraints/dsr_chip.$part.sdc
  }
}

# Cells left out of placement repair, as in synthesis
proc set_layout_dont_use {} {
  set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlygate* sg13g2_sdf* sg13g2_df*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_dlh* sg13g2_dll*}
}

# The SPI mux has SCLK on a data input. Its flops hang on its output, the
# falling-edge ones behind an inverter.
proc spi_mux {} {
  foreach iterm [net_loads [pad_net u_pad_spi_sclk p2c]] {
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_mux2} [[$inst getMaster] getName]]} {
      return $inst
    }
  }
  error "no SPI clock mux"
}

proc spi_flops {{edge both}} {
  set flops {}
  set front [list [list [output_net [spi_mux]] rise]]
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net polarity
      foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_s?df} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
          if {$edge eq "both" || $edge eq $polarity} {
            lappend flops $inst
          }
        } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
          set flipped [expr {[string match sg13g2_inv* $master] ? ($polarity eq "rise" ? "fall" : "rise") : $polarity}]
          lappend next [list [output_net $inst] $flipped]
        }
      }
    }
    set front $next
  }
  return $flops
}

# Registers driving the video output pads, each after its pad, through the
# buffers and delay cells between
proc video_out_registers {} {
  set pairs {}
  foreach pad [[ord::get_db_block] getInsts] {
    if {![regexp {^u_pad_vout_(pix\d|tag|valid|lsync|psync)$} [$pad getName]]} {
      continue
    }
    set driver [net_driver [[$pad findITerm c2p] getNet]]
    while {$driver ne "NULL" && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$driver getInst] getMaster] getName]]} {
      set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "NULL" || ![regexp {^sg13g2_s?df} [[[$driver getInst] getMaster] getName]]} {
      error "no register drives [$pad getName]"
    }
    lappend pairs $pad [$driver getInst]
  }
  return $pairs
}
