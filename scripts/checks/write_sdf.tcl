# SDF of the routed chip at one corner, in the constraints of one mode
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set root $::env(CHECKS_ROOT)
set corner $::env(CHECKS_CORNER)
set mode $::env(CHECKS_MODE)

# views of the corner
set suffix [dict get {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}
} $corner]
read_liberty $platform/lib/sg13g2_stdcell_[lindex $suffix 0].lib
read_liberty $platform/lib/sg13g2_io_[lindex $suffix 1].lib
foreach macro {1024x64 512x64 512x16} {
  read_liberty $sram_lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_[lindex $suffix 2].lib
}
read_verilog $::env(CHECKS_NETLIST)
link_design dsr_chip
read_spef $::env(CHECKS_SPEF)

# constraints of the mode
# The bond pad loads, once the constraints have them, follow the mode files
# as in sign-off and the flow.
read_sdc $root/constraints/dsr_chip.common.sdc
read_sdc $root/constraints/dsr_chip.$mode.sdc
if {[file exists $root/constraints/dsr_chip.pads.sdc]} {
  read_sdc $root/constraints/dsr_chip.pads.sdc
  puts "SDF $corner $mode: bond pad loads read"
}
set_propagated_clock [all_clocks]

# Every net must carry its parasitics, but for the port nets beyond the pad
# pins, which the extraction leaves out, and outputs that drive nothing.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
foreach name [split $annotation "\n"] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name] || [get_ports -quiet $name] ne "" || [string match */pad $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set net [get_nets -quiet -of_objects $pin]
  if {$pin eq "" || ($net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    lappend unannotated $name
  }
}
if {[llength $unannotated]} {
  error "SDF $corner $mode: [llength $unannotated] drivers without parasitics, first [lindex $unannotated 0]"
}
puts "SDF $corner $mode: parasitics on every net but the ports'"
report_checks -path_delay min -format end -group_path_count 1
report_checks -path_delay max -format end -group_path_count 1

write_sdf -divider . -digits 4 -no_timestamp $::env(CHECKS_SDF)
puts "SDF $corner $mode: written [file size $::env(CHECKS_SDF)] bytes"
