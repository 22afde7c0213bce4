# Parasitics of the routed layout, for the clock checks
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $platform/lef/sg13g2_io.lef
read_lef $platform/lef/bondpad_70x70.lef
foreach macro {1024x64 512x64 512x16} {
  read_lef $sram_lef/RM_IHPSG13_1P_${macro}_c2_bm_bist.lef
}
read_def $::env(CHECKS_DEF)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(CHECKS_SPEF)
