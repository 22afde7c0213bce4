# Detailed placement and placed timing at the slow corner
source [file dirname [info script]]/setup.tcl
load_stage stitch

set block [ord::get_db_block]
load_constraints
set_parasitics
set_layout_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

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
