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
# does not. The spare gates are the exception, and each group must still be
# whole, since the antenna stage and repair could have taken a spare that
# no later check misses.
set spare_kinds {sdfrbp 2 tielo 3 tiehi 1 nand2 2 nor2 2 inv 2 a21oi 1 o21ai 1 mux2 1 xor2 1 buf4 1 dlygate 1}
set spare_found [dict create]
set idle {}
set open 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^spare_g(\d+)_([a-z0-9]+)_\d+$} $name -> group kind]} {
    dict incr spare_found "$group $kind"
  }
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
    if {[string match spare_* $name]} {
      incr open
    } else {
      lappend idle $name
    }
  }
}
if {[llength $idle] > 0} {
  error "final: cells that drive nothing: [join $idle " "]"
}

set property [odb::dbIntProperty_find $block spare_groups]
if {$property eq "NULL"} {
  error "final: the database does not say how many spare groups were placed"
}
set groups [$property getValue]
set short {}
set totals [dict create]
for {set group 0} {$group < $groups} {incr group} {
  dict for {kind count} $spare_kinds {
    set key "[format %03d $group] $kind"
    set found [expr {[dict exists $spare_found $key] ? [dict get $spare_found $key] : 0}]
    dict incr totals $kind $found
    if {$found != $count} {
      lappend short "group $group $kind $found of $count"
    }
  }
}
puts "final: $groups spare groups, [join [lmap {kind count} $totals {format "%s %d" $kind $count}] {, }],\
  $open spare gates with open outputs"
if {[dict size $spare_found] != $groups * [dict size $spare_kinds] || [llength $short] > 0} {
  error "final: spare groups not whole: [join $short {, }]"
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
