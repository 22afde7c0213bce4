# Scan shift: tclk through the delay line, one tap for each group

# Mode pins
# Shift is test_mode 1 with scan_en 1.
set_case_analysis 1 [get_ports {test_mode scan_en}]
# The tester holds rst_n high while the chains shift.
set_case_analysis 1 [get_ports rst_n]

# Shift clock
create_clock -name tclk -period 40.0 [get_ports tclk]

# Group clocks
# Each group mux passes its tap of the tclk delay line. Group 0 (east) takes
# tclk undelayed, and each group to the west about 2.5 ns later.
set group_muxes [get_cells -hierarchical -quiet -filter "ref_name =~ sg13g2_mux2*" *u_clock_ctrl*group*]
if {[llength $group_muxes] != 4} {
    error "shift: [llength $group_muxes] group clock muxes found under u_clock_ctrl, not 4"
}
foreach mux $group_muxes {
    regexp {group\D*(\d)} [get_full_name $mux] -> group
    set group_pin($group) [get_pins [get_full_name $mux]/X]
    # group clock at the mux output
    create_generated_clock -name tclk_g$group -source [get_ports tclk] -master_clock tclk -divide_by 1 $group_pin($group)
}

# Forwarded shift clock
# vout_clk carries the group 0 clock out in shift, so the video outputs are timed against its edge at the port.
create_generated_clock -name tclk_vout -source $group_pin(0) -master_clock tclk_g0 -divide_by 1 [get_ports vout_clk]

set_clock_uncertainty -setup 1.2 [get_clocks tclk*]
set_clock_uncertainty -hold 0.05 [get_clocks tclk*]

# Scan inputs, each timed against its own group
# Chains 2k and 2k+1 lie in group k.
foreach group {0 1 2 3} {
    set chain_in [get_ports [list "scan_in\[[expr {2 * $group}]\]" "scan_in\[[expr {2 * $group + 1}]\]"]]
    set_input_delay -clock tclk_g$group -max 20.0 $chain_in
    set_input_delay -clock tclk_g$group -min 0.0 $chain_in
}

# Scan outputs, retimed on the undelayed tclk
set_output_delay -clock tclk -max 20.0 [get_ports scan_out[*]]
set_output_delay -clock tclk -min 0.0 [get_ports scan_out[*]]

# Other pins
# The tester drives and strobes every other pin with the scan timing. The video
# inputs are read in the west group and the SPI in group 2, and spi_miso leaves
# its falling-edge flop half a period late, so it is strobed 10 ns before the edge.
set video_in [get_ports {vin_data[*] vin_valid vin_lsync vin_psync}]
set_input_delay -clock tclk_g3 -max 20.0 $video_in
set_input_delay -clock tclk_g3 -min 0.0 $video_in
set video_out [get_ports {vout_pix[*] vout_tag vout_valid vout_lsync vout_psync}]
set_output_delay -clock tclk_vout -max 20.0 $video_out
set_output_delay -clock tclk_vout -min 0.0 $video_out
set spi_in [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock tclk_g2 -max 20.0 $spi_in
set_input_delay -clock tclk_g2 -min 0.0 $spi_in
set_output_delay -clock tclk_g2 -max 10.0 [get_ports spi_miso]
set_output_delay -clock tclk_g2 -min 0.0 [get_ports spi_miso]

# irq is a level that the host reads on no clock of ours, so it gets a bound of its own.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]

# Functional hold in shift
# D is never sampled while scan_en is 1, so the hold checks from registers to
# the scan flops' D pins are false in shift. Scan inputs, macro pins and ports
# keep theirs, and the scan shift simulation of every chain is the test of this
# exception. Only flops already stitched into a chain are named, because before
# stitching their scan inputs are tied and the exception would leave the shift
# clocks with no hold path at all.
set data_pin {}
foreach pin [get_pins -quiet */D] {
    dict set data_pin [get_full_name [get_cells -of_objects $pin]] $pin
}
set chained {}
set scan_data {}
foreach pin [get_pins -quiet */SCD] {
    set net [get_nets -quiet -of_objects $pin]
    set name [get_full_name $net]
    if {![dict exists $chained $name]} {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        dict set chained $name [expr {[llength $drivers] && ![string match sg13g2_tie* [get_property [get_cells -of_objects $drivers] ref_name]]}]
    }
    set flop [get_full_name [get_cells -of_objects $pin]]
    if {[dict get $chained $name] && [dict exists $data_pin $flop]} {
        lappend scan_data [dict get $data_pin $flop]
    }
}
# hold false path to the D pins of the stitched scan flops
if {[llength $scan_data]} { set_false_path -hold -from [all_registers] -to $scan_data }
