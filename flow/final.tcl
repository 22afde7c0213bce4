# Final database, netlist and routed timing
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage antenna

set block [ord::get_db_block]
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_parasitics
set reports $build/reports
file mkdir $reports

# Every cell must drive something, since the hand-off views fail on one that
# does not.
set idle {}
foreach inst [$block getInsts] {
  set outputs 0
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      incr outputs
      set net [$iterm getNet]
      if {$net ne "NULL" && ([llength [net_loads $net]] > 0 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
  }
  if {$outputs > 0 && !$used} {
    lappend idle [$inst getName]
  }
}
if {[llength $idle] > 0} {
  error "final: cells that drive nothing: [join $idle " "]"
}

save_stage final
write_verilog $build/final.v

extract_routed
report_timing_summary final
report_checks -to [get_ports spi_miso] -path_delay max -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 3 > $reports/final_miso.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt
report_design_area
