# PCLK arrivals along the trunk and at the group muxes, with each group's
# mean, for one stage's database at the slow corner (both corners loaded,
# as in the tree stage). The tree stage's
# database is timed on the tree stage's global-route estimate, the repair
# stage's on the placement estimate, and a routed database on the flow's
# extraction, so that the estimates' error on the trunk can be read against
# the routed wires (runs/balance-stage.rst).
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

proc wire_cap {net} {
  sta::with_output_to_variable text {report_net -digits 4 [$net getName]}
  if {![regexp {Wire capacitance: ([0-9.]+)} $text -> cap]} {
    error "trunk_estimate: no wire capacitance for [$net getName]"
  }
  return [expr {1000.0 * $cap}]
}

file mkdir $build/reports
set out [open $build/reports/trunk_estimate_$stage.txt w]
puts $out "stage $stage, $wires wires, slow corner, late PCLK arrival in ns"
foreach inst [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[string match pclk_trunk_buf_* [$inst getName]] ? [$inst getName] : [continue]}}]] {
  puts $out [format "%-18s A %.3f  X %.3f  wire %.0f fF" $inst \
    [clock_arrival [get_pins $inst/A] slow] [clock_arrival [get_pins $inst/X] slow] \
    [wire_cap [output_net [$block findInst $inst]]]]
}
foreach mux [group_muxes] group {0 1 2 3} {
  set input ""
  foreach iterm [$mux getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match pclk_trunk_* [$net getName]]} {
      set input [clock_arrival [get_pins [$mux getName]/[[$iterm getMTerm] getName]] slow]
    }
  }
  set mean [group_mean $mux slow]
  puts $out [format "group %d  mux input %.3f  mean %.3f  below the mux %.3f" $group $input $mean [expr {$mean - $input}]]
}
close $out
