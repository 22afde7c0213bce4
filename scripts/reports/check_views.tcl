# Load checks of the hand-off views, the abstract or one corner and mode a session
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set handoff $::env(CHECK_HANDOFF)
set view $::env(CHECK_VIEW)
source [file dirname [file normalize [info script]]]/timing_paths.tcl
set sram_cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

proc fail {message} {
  puts "check-views: FAIL $message"
  exit 1
}

# Spare cells
# A spare is known by its name alone, spare_gNNN_KIND_K at the top. The RTL
# has registers of its own whose names hold "spare_" further in.
set spare_kinds {sdfrbp nand2 nor2 inv a21oi o21ai mux2 xor2 buf4 dlygate tielo tiehi}

proc commas {number} {
  while {[regsub {^(\d+)(\d{3})} $number {\1,\2} number]} {}
  return $number
}

proc spare_summary {cells what} {
  global spare_kinds
  set kinds [dict create]
  set groups [dict create]
  foreach cell $cells {
    if {[regexp {^spare_g(\d{3})_([a-z0-9]+)_\d+$} $cell -> group kind] && $kind in $spare_kinds} {
      dict incr kinds $kind
      dict set groups $group 1
    } else {
      dict incr kinds unnamed
    }
  }
  set parts {}
  foreach kind [concat $spare_kinds unnamed] {
    if {[dict exists $kinds $kind]} {
      lappend parts "$kind [commas [dict get $kinds $kind]]"
    }
  }
  return "[dict size $groups] spare groups: [commas [llength $cells]] $what, by kind [join $parts {, }]"
}

proc need {path} {
  if {![file isfile $path]} {
    fail "no view $path"
  }
  return $path
}

# ports of the netlist, the reference for the other views
proc netlist_ports {netlist} {
  set ports {}
  set file [open $netlist]
  set text [read $file]
  close $file
  if {![regexp {module dsr_chip\s*\(([^;]*)\);} $text -> header]} {
    fail "no module dsr_chip in $netlist"
  }
  foreach name [split $header ","] {
    lappend ports [string trim $name " \n\\"]
  }
  return [lsort $ports]
}

switch $view {
  abstract {
    # The abstract against the routed die and the netlist's ports, and each
    # timing model's cell against the same ports
    read_lef $platform/lef/sg13g2_tech.lef
    read_lef [need $handoff/dsr_chip.lef]
    set master [[ord::get_db] findMaster dsr_chip]
    if {$master eq "NULL"} {
      fail "the abstract has no macro dsr_chip"
    }
    set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
    set width [expr {double([$master getWidth]) / $microns}]
    set height [expr {double([$master getHeight]) / $microns}]
    if {abs($width - $::env(CHECK_DIE_WIDTH)) > 0.01 || abs($height - $::env(CHECK_DIE_HEIGHT)) > 0.01} {
      fail "abstract of $width x $height um, die $::env(CHECK_DIE_WIDTH) x $::env(CHECK_DIE_HEIGHT) um"
    }
    set ports [netlist_ports [need $handoff/dsr_chip.v]]
    set pins {}
    set supplies 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        incr supplies
      } else {
        lappend pins [regsub -all {\[\d+\]$} [$mterm getName] ""]
      }
      if {[llength [$mterm getMPins]] == 0} {
        fail "abstract pin [$mterm getName] has no shape"
      }
    }
    set buses [lsort -unique $pins]
    if {$buses ne $ports} {
      fail "abstract pins {$buses} differ from the netlist ports {$ports}"
    }
    puts [format "check-views: abstract dsr_chip %.2f x %.2f um, %d signal pins, %d supply pins" \
      $width $height [llength $pins] $supplies]

    foreach model $::env(CHECK_MODELS) {
      read_liberty [need $handoff/$model.lib]
      set cell [get_lib_cells -quiet $model/dsr_chip]
      if {$cell eq ""} {
        fail "timing model $model has no cell dsr_chip"
      }
      set model_pins [lsort -unique [lmap pin [get_lib_pins $model/dsr_chip/*] {
        regsub -all {\[\d+\]$} [get_name $pin] ""
      }]]
      if {$model_pins ne $ports} {
        fail "timing model $model pins {$model_pins} differ from the netlist ports {$ports}"
      }
      puts "check-views: timing model $model, [llength $model_pins] ports as in the netlist"
    }
  }
  corner {
    # The netlist with the corner's Liberty and SPEF and the mode's
    # constraints. Each mode has a session of its own, so that no mode keeps
    # the clocks of another.
    set corner $::env(CHECK_CORNER)
    set mode $::env(CHECK_MODE)
    set label "$corner $mode at $::env(CHECK_GRADE) MHz"
    set suffix [dict get {
      slow {stdcell slow_1p08V_125C io slow_1p08V_3p0V_125C sram slow_1p08V_125C}
      typical {stdcell typ_1p20V_25C io typ_1p2V_3p3V_25C sram typ_1p20V_25C}
      fast {stdcell fast_1p32V_m40C io fast_1p32V_3p6V_m40C sram fast_1p32V_m55C}
    } $corner]
    read_liberty $platform/lib/sg13g2_stdcell_[dict get $suffix stdcell].lib
    read_liberty $platform/lib/sg13g2_io_[dict get $suffix io].lib
    foreach cell $sram_cells {
      read_liberty $sram_kit/lib/${cell}_[dict get $suffix sram].lib
    }
    read_verilog [need $handoff/dsr_chip.v]
    link_design dsr_chip
    read_spef [need $handoff/dsr_chip_$corner.spef]
    read_sdc [need $::env(CHECK_SDC)]

    # SPI input reference
    # A mode 0 host launches spi_mosi and moves spi_cs_n on the falling SCLK
    # edge, so in func and bist both input delays of each must count from it.
    if {$mode in {func bist}} {
      set file [open $::env(CHECK_SDC)]
      set text [read $file]
      close $file
      foreach port {spi_cs_n spi_mosi} {
        set delays [regexp -all -inline -line "^set_input_delay .*\\{$port\\}.*\$" $text]
        set falling [lsearch -all -inline -regexp $delays {-clock \[get_clocks \{sclk\}\] -clock_fall -m(in|ax) }]
        if {[llength $delays] != 2 || [llength $falling] != 2} {
          fail "$label: $port has [llength $delays] input delays, [llength $falling] of them from the falling edge of sclk, not 2 and 2"
        }
      }
      puts "check-views: $label, spi_cs_n and spi_mosi count from the falling edge of sclk"
    }

    # A driver whose net reaches nothing else carries no wire and needs no
    # parasitics.
    with_output_to_variable report {report_parasitic_annotation -report_unannotated}
    set unannotated 0
    set partial 0
    set dangling {}
    set spare_dangling 0
    set kind ""
    foreach line [split $report "\n"] {
      if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partly]} {
        set kind [expr {$partly eq "" ? "none" : "partly"}]
      } elseif {[regexp {^ (\S+)$} $line -> name] && $kind ne ""} {
        set pin [get_pins -quiet $name]
        set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
        set ends 0
        if {$net ne "" && $net ne "NULL"} {
          set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet [get_name $net]]]}]
        }
        if {$ends < 2 && [string match spare_* $name]} {
          incr spare_dangling
        } elseif {$ends < 2} {
          lappend dangling $name
        } elseif {$kind eq "none"} {
          incr unannotated
        } else {
          incr partial
        }
      }
    }

    # Cells that drive nothing
    # A cell fails when none of its outputs reaches a load. An unused second
    # output, such as the Q_N of a flop whose Q is used, is only listed. The
    # spare gates leave their outputs open by design, so they are counted by
    # kind and never fail.
    set idle {}
    set unused {}
    set spare_idle {}
    set spare_unused {}
    foreach cell [get_cells *] {
      set spare [string match spare_* [get_full_name $cell]]
      set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
      set loaded 0
      set open {}
      foreach pin $outputs {
        set net [get_nets -quiet -of_objects $pin]
        set loads 0
        if {$net ne "" && $net ne "NULL"} {
          set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                           + [llength [get_ports -quiet -filter "direction == output" [get_name $net]]]}]
        }
        if {$loads > 0} {
          incr loaded
        } else {
          lappend open [get_full_name $pin]
        }
      }
      if {[llength $outputs] > 0 && $loaded == 0} {
        if {$spare} {
          lappend spare_idle [get_full_name $cell]
        } else {
          lappend idle [get_full_name $cell]
        }
      } elseif {$spare} {
        lappend spare_unused {*}$open
      } else {
        lappend unused {*}$open
      }
    }

    # Slacks, with each port's worst path for the timing report
    set prefix $::env(CHECK_OUT)/$corner.$mode
    file delete $prefix.ports.rpt
    set tsv [open $prefix.tsv w]
    tsv_row $tsv session views $mode $corner
    set port_slacks [write_slacks $tsv $prefix.ports.rpt]
    foreach cell $idle {
      tsv_row $tsv idle $cell
    }
    tsv_row $tsv end
    close $tsv

    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    set setup [worst_slack -max]
    set hold [worst_slack -min]
    puts [format "check-views: %s, %d clocks (%s), %d unannotated and %d partly annotated nets, setup %.3f ns, hold %.3f ns" \
      $label [llength $clocks] [join $clocks " "] $unannotated $partial $setup $hold]
    if {[llength $dangling] > 0} {
      puts "check-views: $label, drivers with no load and no parasitics: [join $dangling " "]"
    }
    if {$spare_dangling > 0} {
      puts "check-views: $label, [commas $spare_dangling] spare cell outputs with no load and no parasitics"
    }
    if {[llength $unused] > 0} {
      puts "check-views: $label, unused outputs of cells that drive other loads: [join $unused " "]"
    }
    if {[llength $spare_idle] > 0} {
      puts "check-views: $label, [spare_summary $spare_idle {spare gates with open outputs}]"
    }
    if {[llength $spare_unused] > 0} {
      puts "check-views: $label, [commas [llength $spare_unused]] unused outputs of spare cells that drive other loads\
        ([join [lsort -unique [lmap pin $spare_unused {regsub {^.*/} $pin {}}]] {, }])"
    }
    set failed {}
    if {[llength $clocks] == 0} {
      lappend failed "no clock"
    }
    if {$unannotated > 0 || $partial > 0} {
      puts $report
      lappend failed "nets without parasitics"
    }
    if {$setup < 0} {
      lappend failed [format "negative setup slack %.3f ns" $setup]
    }
    if {$hold < 0} {
      lappend failed [format "negative hold slack %.3f ns" $hold]
    }
    set missed {}
    dict for {port sides} $port_slacks {
      dict for {side slack} $sides {
        if {$slack < 0} {
          lappend missed [format "%s %s %.3f ns" $port [dict get {max setup min hold} $side] [expr {$slack * 1e9}]]
        }
      }
    }
    if {[llength $missed] > 0} {
      lappend failed "ports that miss their budget: [join $missed {, }]"
    }
    if {[llength $idle] > 0} {
      lappend failed "cells that drive nothing: [join $idle " "]"
    }
    if {[llength $failed] > 0} {
      fail "$label: [join $failed {, }]"
    }
  }
  default {
    fail "unknown view $view"
  }
}
