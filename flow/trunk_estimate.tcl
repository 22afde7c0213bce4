# PCLK arrivals along the trunk and at the group muxes, with each group's
# mean and the spread of the means, for one stage's database at the slow and
# the fast corner. The tree stage's database is timed on the tree stage's
# global-route estimate, the MISO and repair stages' on the placement
# estimate, and a routed database on the flow's extraction. The trunk's nets
# keep to Metal4 and Metal5 from the trunk stage on, and both estimates price
# them there. The report gives the trunk's wire capacitance per micron of its
# pins' spread and, on global routes, the layers of its guides, so that the
# estimates' price of the trunk can be read against the routed wires.
set stage $::env(TRUNK_STAGE)
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage $stage

set block [ord::get_db_block]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_parasitics
switch -- $stage {
  cts {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
    set_global_routing_layer_adjustment Metal2 0.65
    set_global_routing_layer_adjustment Metal3 0.5
    set_global_routing_layer_adjustment Metal4-Metal5 0.15
    global_route -allow_congestion
    estimate_parasitics -global_routing
    set wires "global-route estimate"
  }
  miso - repair {
    estimate_parasitics -placement
    set wires "placement estimate"
  }
  default {
    extract_routed
    set wires "extracted"
  }
}

proc wire_cap {net scene} {
  sta::with_output_to_variable text {report_net -scene $scene -digits 4 [$net getName]}
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
    error "trunk_estimate: no wire capacitance for [$net getName]"
  }
  return [expr {1000.0 * $cap}]
}

# Trunk price
# Wire capacitance per micron of the half perimeter of each net's pins, over
# the pad net and the trunk nets, and the layers of their global routes
set scenes {slow fast}
set trunk_nets [list [pad_net u_pad_vin_clk p2c]]
foreach net [$block getNets] {
  if {[regexp {^pclk_trunk_\d+$} [$net getName]]} {
    lappend trunk_nets $net
  }
}
set spread 0.0
set guides [dict create]
foreach net $trunk_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend xs [um $x]
    lappend ys [um $y]
  }
  set spread [expr {$spread + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr guides [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
}
set pricing [format "%d nets, %.0f um of pin spread," [llength $trunk_nets] $spread]
foreach scene $scenes {
  set cap [tcl::mathop::+ {*}[lmap net $trunk_nets {wire_cap $net $scene}]]
  append pricing [format " %s %.4f fF/um" $scene [expr {$cap / $spread}]]
}
if {$stage eq "cts"} {
  append pricing ", guides [join [lmap {layer length} [lsort -stride 2 -index 0 $guides] {format "%s %.0f um" $layer [um $length]}] {, }]"
}

file mkdir $build/reports
set out [open $build/reports/trunk_estimate_$stage.txt w]
puts $out "stage $stage, $wires wires, late PCLK arrival in ns at the slow and the fast corner"
puts $out "trunk wire: $pricing"

# pad net and trunk buffers
set line [format "%-18s" u_pad_vin_clk]
foreach scene $scenes {
  append line [format "  %s p2c %.3f wire %.0f fF" $scene [clock_arrival [get_pins u_pad_vin_clk/p2c] $scene] \
    [wire_cap [lindex $trunk_nets 0] $scene]]
}
puts $out $line
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match pclk_trunk_buf_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
  set line [format "%-18s" $inst]
  foreach scene $scenes {
    append line [format "  %s A %.3f X %.3f wire %.0f fF" $scene \
      [clock_arrival [get_pins $inst/A] $scene] [clock_arrival [get_pins $inst/X] $scene] \
      [wire_cap [output_net [$block findInst $inst]] $scene]]
  }
  puts $out $line
}

# group muxes and means
set muxes [group_muxes]
set means {}
foreach mux $muxes group {0 1 2 3} {
  set line "group $group"
  foreach scene $scenes {
    set input ""
    foreach iterm [$mux getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [string match pclk_trunk_* [$net getName]]} {
        set input [clock_arrival [get_pins [$mux getName]/[[$iterm getMTerm] getName]] $scene]
      }
    }
    set mean [group_mean $mux $scene]
    dict lappend means $scene $mean
    append line [format "  %s mux input %.3f mean %.3f below the mux %.3f" $scene $input $mean [expr {$mean - $input}]]
  }
  puts $out $line
}
foreach scene $scenes {
  set values [dict get $means $scene]
  puts $out [format "%s group means %s ns, spread %.3f ns" $scene [join [lmap mean $values {format %.3f $mean}] /] \
    [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
close $out
