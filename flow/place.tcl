# Detailed placement and placed timing at the slow corner
source [file dirname [info script]]/setup.tcl
load_stage stitch

set block [ord::get_db_block]
load_constraints
set_parasitics
set_layout_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Video output nets
# Before the tree the forwarded vout_clk has no latency at its port, so the
# setup repairs here see every video output short by the clock's insertion
# and string inverters onto its net. Each output register's net to its pad
# is kept from the repairs, and the clock tree stage sets the delay on it.
# The scan link out of the register moves to a buffer of its own, where
# shift hold can still be repaired.
foreach {pad flop} [video_out_registers] {
  set q_net [[$flop findITerm Q] getNet]
  set others {}
  foreach iterm [net_loads $q_net] {
    if {[$iterm getInst] ne $pad} {
      lappend others [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $others] > 0} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $others -location [inst_center $flop] \
      -buffer_name video_scan_link -net_name video_scan_link
  }
  $q_net setDoNotTouch 1
}

# Reset tree
# The chip reset leaves its bypass mux for 3,900 registers across the die.
# Left to the placer and the repairs, that net became a chain of some fifty
# buffers, which buffer every reset net that switching neighbours could flip,
# and its last registers missed recovery. The tree is built here instead: the
# loads are grouped by place, eight to a buffer, level by level up to a
# buf_16 beside the mux. Its nets get twice the spacing against coupling,
# those above the leaves run on Metal4 and Metal5, and the repairs leave the
# tree alone.
proc split_by_place {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs [lmap item $pins {lindex $item 1}]
  set ys [lmap item $pins {lindex $item 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$wide ? 1 : 2}] $pins]
  set groups [expr {([llength $pins] + $size - 1) / $size}]
  set half [expr {($groups / 2) * $size}]
  return [concat [split_by_place [lrange $sorted 0 $half-1] $size] [split_by_place [lrange $sorted $half end] $size]]
}

proc load_pins {net} {
  set pins {}
  foreach iterm [net_loads $net] {
    lassign [inst_center [$iterm getInst]] x y
    lappend pins [list [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $x $y]
  }
  return $pins
}

set reset_mux [$block findInst u_core.u_reset_sync.u_bypass.u_cell]
set reset_net [output_net $reset_mux]
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set level 0
while {[llength [net_loads $reset_net]] > 8} {
  set groups [split_by_place [load_pins $reset_net] 8]
  foreach group $groups {
    set x [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / [llength $group]}]
    insert_buffer -buffer_cell [lindex $tree_cells [expr {min($level, 2)}]] -load_pins [lmap item $group {lindex $item 0}] \
      -location [list $x $y] -buffer_name reset_tree_${level}_ -net_name reset_tree_${level}_
  }
  puts "place: reset tree level $level, [llength $groups] buffers"
  incr level
}
lassign [inst_center $reset_mux] x y
insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [lmap item [load_pins $reset_net] {lindex $item 0}] \
  -location [list $x $y] -buffer_name reset_tree_${level}_ -net_name reset_tree_${level}_

create_ndr -name reset_tree -spacing {Metal2:Metal5 *2}
set upper {}
foreach net [$block getNets] {
  if {[regexp {^reset_tree_(\d+)_} [$net getName] -> net_level]} {
    assign_ndr -ndr reset_tree -net [$net getName]
    $net setDoNotTouch 1
    if {$net_level > 0} {
      lappend upper [$net getName]
    }
  }
}
foreach inst [$block getInsts] {
  if {[string match reset_tree_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set reset_upper_nets $upper
source $root/tools/hooks/reset_layers.tcl
puts "place: reset tree of $level levels under a root buffer, [llength $upper] nets on Metal4 and Metal5"

# test_mode is held by case analysis in every mode, so the repair leaves its
# pad net alone, and the pad's input cell drove the long wires to the clock
# muxes and the SPI itself, 1.24 ns of slew against its limit of 1.2 ns. A
# buf_8 just inside the core takes its loads.
set test_mode [pad_net u_pad_test_mode p2c]
set test_mode_pins [lmap iterm [net_loads $test_mode] {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
lassign [inst_center [$block findInst u_pad_test_mode]] x y
set core [$block getCoreArea]
insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $test_mode_pins -location [list $x [expr {[um [$core yMin]] + 5.0}]] \
  -buffer_name test_mode_buf -net_name test_mode_buf

# scan_en tree and the slew, load and fanout limits
estimate_parasitics -placement
repair_design
set scan_en [pad_net u_pad_scan_en p2c]
puts "place: scan_en pad drives [llength [net_loads $scan_en]] pins after repair"

# The retiming flops were dropped into the south channel's mouth and may
# have to move farther than the default allows.
detailed_placement -max_displacement {500 100}

# Logic and pins stay as synthesized, which keeps the equivalence check of
# the placed netlist quick. The paths have the slack to spare.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap
detailed_placement
improve_placement
check_placement -verbose

# placed timing
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 200 -endpoint_path_count 1 -format end > $reports/place_setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/place_hold.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 200 -endpoint_path_count 1 -format end > $reports/place_hold_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
puts [format "place: wns %.3f ns, tns %.3f ns, hold %.3f ns" \
  [expr {[sta::worst_slack_cmd max] * 1e9}] [expr {[sta::total_negative_slack_cmd max] * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_design_area
report_design_area > $reports/place_area.rpt

write_verilog $build/place.v
save_stage place

# Trial global route for the congestion of this placement; nothing of it is saved.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -allow_congestion -verbose -congestion_report_file $reports/place_congestion.rpt
