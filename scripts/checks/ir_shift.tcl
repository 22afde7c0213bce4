# Static IR drop of the scan shift load, fed from the core supply pads
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set root $::env(CHECKS_ROOT)

# views at the typical corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {1024x64 512x64 512x16} {
  read_lef $sram_kit/lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_liberty $platform/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
foreach macro {1024x64 512x64 512x16} {
  read_liberty $sram_kit/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib
}
read_def $::env(CHECKS_DEF)
read_spef $::env(CHECKS_SPEF)
read_sdc $root/constraints/dsr_chip.common.sdc
read_sdc $root/constraints/dsr_chip.shift.sdc
set_propagated_clock [all_clocks]

# shift activity
read_vcd -scope tb/dut $::env(CHECKS_VCD)
report_power

# The pads drive their board loads from the I/O supply, so their power is
# kept off the core grid.
foreach pad [get_cells -quiet -filter "ref_name =~ sg13g2_IOPad*" *] {
  set_pdnsim_inst_power -inst [get_full_name $pad] -power 0.0
}

# drop on each rail
set supply 1.2
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -voltage_file $::env(CHECKS_OUT)/$net.voltage.csv
}
