# Clock insertion, group balance and shift stagger at one corner and mode
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set root $::env(CHECKS_ROOT)
set corner $::env(CHECKS_CORNER)
set mode $::env(CHECKS_MODE)

# views of the corner
set suffix [dict get {
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p2V_3p3V_25C typ_1p20V_25C}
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
read_sdc $root/constraints/dsr_chip.common.sdc
read_sdc $root/constraints/dsr_chip.$mode.sdc
set_propagated_clock [all_clocks]

# Walks back from a clock pin through buffers, inverters and clock gates to
# the group mux that drives it.
set group_muxes [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_mux2*" *u_clock_ctrl*group*]
if {[llength $group_muxes] != 4} {
  error "[llength $group_muxes] group clock muxes, not 4"
}
set mux_group {}
foreach mux $group_muxes {
  regexp {group\D*(\d)} [get_full_name $mux] -> group
  dict set mux_group [get_full_name $mux] $group
}
# The SPI flops hang on a fifth mux and belong to no group.
foreach mux [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_mux2*" *u_clock_ctrl*spi*] {
  dict set mux_group [get_full_name $mux] spi
}
proc clock_group {pin} {
  global mux_group
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      return -1
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      return -1
    }
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $mux_group $name]} {
      return [dict get $mux_group $name]
    }
    set ref [get_property $cell ref_name]
    if {[string match sg13g2_IOPadIn* $ref]} {
      return pad
    }
    if {[string match sg13g2_*lgcp* $ref]} {
      set pin [get_pins $name/CLK]
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $ref]} {
      set pin [get_pins -of_objects $cell -filter "direction == input"]
    } else {
      return -1
    }
  }
  return -1
}

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double $value]} {
    error "no arrival at [get_full_name $pin]"
  }
  return $value
}

# clock pins of the rising-edge registers of each group
set clock [expr {$mode eq "func" ? "pclk" : "tclk*"}]
set pins [all_registers -rise_clock [get_clocks $clock] -clock_pins]
set arrivals {{} {} {} {}}
set outside 0
set spi 0
set pad 0
set latest 0.0
set latest_pin ""
foreach pin $pins {
  set group [clock_group $pin]
  if {$group eq "spi"} {
    incr spi
    continue
  }
  # the scan output retiming flops, on the shift clock straight from its pad
  if {$group eq "pad"} {
    incr pad
    continue
  }
  if {$group < 0} {
    incr outside
    if {$outside <= 5} {
      puts "CLOCKS $corner $mode outside [get_full_name $pin] [get_property [get_cells -of_objects $pin] ref_name]"
    }
    continue
  }
  set value [arrival $pin]
  lset arrivals $group [concat [lindex $arrivals $group] $value]
  if {$value > $latest} {
    set latest $value
    set latest_pin [get_full_name $pin]
  }
}
puts [format "CLOCKS %s %s registers %d spi %d pad %d outside_groups %d" $corner $mode [llength $pins] $spi $pad $outside]
for {set group 0} {$group < 4} {incr group} {
  set values [lindex $arrivals $group]
  if {![llength $values]} {
    puts "CLOCKS $corner $mode group $group registers 0"
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  puts [format "CLOCKS %s %s group %d registers %d mean %.3f min %.3f max %.3f" $corner $mode $group \
    [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts [format "CLOCKS %s %s latest %.3f at %s" $corner $mode $latest $latest_pin]

# The extraction leaves out the port nets, which are special nets in the DEF,
# so the bond pad's wire is not in these figures. The pad pin's own arrival is
# the board driver alone, and the insertion is counted from there.
set pad [expr {$mode eq "func" ? "u_pad_vin_clk" : "u_pad_tclk"}]
puts [format "CLOCKS %s %s pad_in %.3f pad_out %.3f" $corner $mode [arrival [get_pins $pad/pad]] [arrival [get_pins $pad/p2c]]]

# registers on the video port paths
if {$mode eq "func"} {
  set port_pins {}
  foreach path [find_timing_paths -from [get_ports {vin_data[*] vin_valid vin_lsync vin_psync}] \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    lappend port_pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  }
  foreach path [find_timing_paths -to [get_ports {vout_pix[*] vout_tag vout_valid vout_lsync vout_psync}] \
      -group_path_count 10000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set cell [get_cells -of_objects [get_property $path startpoint]]
    lappend port_pins {*}[get_pins -quiet -of_objects $cell -filter "is_register_clock"]
  }
  if {![llength $port_pins]} {
    error "no registers on the video port paths"
  }
  set values [lmap pin [lsort -unique $port_pins] {arrival $pin}]
  puts [format "CLOCKS %s %s port_registers %d min %.3f max %.3f" $corner $mode [llength $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "CLOCKS $corner $mode done"
