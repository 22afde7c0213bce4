# Global and detailed routing on Metal2 to Metal5, fill cells, extracted timing at both corners
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage repair

set block [ord::get_db_block]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_layout_dont_use
set reports $build/reports
file mkdir $reports

# Metal2 carries the SRAM and cell pins, so it keeps most of its room for
# them. Lower adjustments on Metal4 and Metal5 took detailed routing longest.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -congestion_report_file $reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_summary global_route

# antenna diodes on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose

# Fill cells go in before detailed routing, which then routes around them.
# Decap cells break the kit's Metal1 spacing rule, so plain fill only.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

detailed_route -output_drc $reports/route_drc.rpt -verbose 1
check_antennas
source $root/tools/hooks/wiring.tcl

# The extraction drops the router's patches, so the database is saved first.
save_stage route

extract_routed
report_timing_summary route
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt
report_clock_latency -digits 3 > $reports/route_latency.rpt
