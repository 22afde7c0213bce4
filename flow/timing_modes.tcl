# Worst setup and hold of one mode at one corner
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set stage $::env(TIMING_STAGE)
set corners [list $corner]
source [file dirname [info script]]/setup.tcl
load_stage $stage

# Sign-off times each mode and corner in a session of its own, since with
# several corners loaded a generated clock's latency mixes them. This session
# reads exactly the files that sign-off reads for the mode. The extraction
# takes the LEF's via resistances but not sign-off's capacitance scale.
set ::clock_tree_built 1
load_constraints $mode
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_parasitics
if {$stage in {cts repair}} {
  # placement estimate, for its error against the routed wires
  estimate_parasitics -placement
} else {
  extract_routed
}

# slacks and paths
set reports $build/timing/$stage
file mkdir $reports
set name ${mode}_$corner
set setup [worst_slack -max]
set hold [worst_slack -min]
set summary [open $reports/$name.txt w]
puts $summary [format "%-8s %-5s setup %7.3f  hold %7.3f" $mode $corner $setup $hold]
close $summary
puts [format "timing: %s %s setup %.3f hold %.3f" $mode $corner $setup $hold]

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 4 > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 4 > $reports/${name}_hold.rpt
report_checks -path_delay max -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack -format end -digits 4 \
  > $reports/${name}_setup_ends.rpt
report_checks -path_delay min -group_path_count 3000 -endpoint_path_count 1 -sort_by_slack -format end -digits 4 \
  > $reports/${name}_hold_ends.rpt
report_clock_latency -digits 4 > $reports/${name}_latency.rpt
