# Hold repair in one test mode (and setup in capture) on the routed database, both corners, with incremental routing
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage $previous

set ::clock_tree_built 1
load_constraints $mode
set_propagated_clock [all_clocks]

set_parasitics
set_layout_dont_use
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/reports
file mkdir $reports

extract_routed
report_timing_summary ${mode}_before
report_checks -path_delay min -sort_by_slack -group_path_count 50 -endpoint_path_count 1 -format end -slack_max 0 \
  > $reports/${mode}_hold_before.rpt

# The functional constraints never see these paths: the scan inputs into the
# first flop of each chain, and the video and SPI inputs timed against the
# test clocks. Hold repair puts its cells on the branch at the capturing pin
# that misses.
remove_fillers
global_route -start_incremental
# Capture runs PCLK at the grade's period through paths that the functional
# constraints time against SCLK or leave out, and no other stage repairs
# them for setup: the SPI frame reset from spi_cs_n reaches the falling-edge
# MISO flop's reset in half a period. Its recovery is repaired here, with a
# margin for the extraction's distance from sign-off's (about 40 ps).
if {$mode eq "capture"} {
  repair_timing -setup -setup_margin 0.1 -skip_pin_swap
}
repair_timing -hold -hold_margin 0.05 -skip_pin_swap
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
detailed_route -output_drc $reports/${mode}_hold_drc.rpt -verbose 1
source $root/tools/hooks/wiring.tcl
check_antennas

save_stage hold_$mode

extract_routed
report_timing_summary $mode
report_checks -path_delay min -sort_by_slack -group_path_count 50 -endpoint_path_count 1 -format end -slack_max 0.1 \
  > $reports/${mode}_hold.rpt
