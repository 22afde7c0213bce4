# ECO on the routed database: extracted timing at both corners, repair, incremental routing
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage hold_capture

set block [ord::get_db_block]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_layout_dont_use
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/reports
file mkdir $reports

extract_routed
report_timing_summary eco_before

# Fillers come out so that new cells find room, and go back after.
remove_fillers
global_route -start_incremental
repair_timing -setup -setup_margin 0.05 -skip_pin_swap
repair_timing -hold -hold_margin 0.05 -skip_pin_swap
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/route_repair_drc.rpt -verbose 1
source $root/tools/hooks/wiring.tcl
check_antennas

save_stage route_repair
write_verilog $build/route_repair.v

extract_routed
report_timing_summary route_repair
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/route_repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/route_repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_repair_electrical.rpt
report_design_area
