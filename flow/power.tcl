# Power grid: Metal1 rails, TopMetal1/TopMetal2 ring and mesh, Metal5 straps over the SRAMs
source [file dirname [info script]]/setup.tcl
load_stage scan

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed from the twelve core supply pads through the ring
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths 10.0 -spacings 3.0 -core_offsets 4.0 \
  -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 60.0 -offset 20.0 -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins (VDD!, VDDARRAY!, VSS!) are upright Metal4 bars.
# Horizontal Metal5 straps cross them every 12 um, close enough that three
# land on the 39 um periphery strip that alone carries VDD!, and join the
# TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_.*} -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
global_connect

save_stage power
