# Timing repair behind the clock tree, functional mode, slow and fast corners
set corners {slow fast}
source [file dirname [info script]]/setup.tcl
load_stage miso

set block [ord::get_db_block]

# The trees are built, so every clock is propagated from here on.
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_layout_dont_use
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set reports $build/reports
file mkdir $reports

estimate_parasitics -placement
report_timing_summary repair_before
repair_design

# Setup aims 0.3 ns past zero, because on the 110 MHz layout the scaled
# placement estimate read up to 0.27 ns above sign-off's routed figure. Hold
# aims 0.05 ns, since the estimate reads register hold 0.08 ns below the
# routed wires.
repair_timing -setup -setup_margin 0.3 -skip_pin_swap

# The SRAM data inputs want 1.0 ns of hold at the slow corner, which buffers
# alone would pad with thousands of cells, so hold repair may use the delay
# cells that placement leaves out.
unset_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
repair_timing -hold -hold_margin 0.05 -skip_pin_swap

# The SRAM inputs need 0.1 ns of hold in hand, as seen at sign-off. A repair
# at that margin everywhere pads nearly every chain link, whose hold slack
# sits between 0.05 and 0.1 ns, so the SRAM pins get their own buffers.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend sram_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
}
for {set round 1} {$round <= 3} {incr round} {
  set short {}
  foreach pin $sram_pins {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < 0.1} {
      lappend short $pin
    }
  }
  puts "repair: round $round, [llength $short] SRAM inputs under 0.1 ns of hold"
  if {[llength $short] == 0} {
    break
  }
  foreach pin $short {
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $pin -buffer_name sram_hold -net_name sram_hold
  }
  estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_timing_summary repair

report_checks -path_delay max -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/repair_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap input_pins fanout} -digits 3 > $reports/repair_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/repair_electrical.rpt
report_design_area

save_stage repair
