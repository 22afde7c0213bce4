# Scan capture: every register on PCLK through the group muxes

# Mode pins
# Capture is test_mode 1 with scan_en 0.
set_case_analysis 1 [get_ports test_mode]
# scan_en 0 selects the functional D inputs, and tclk rests low while PCLK captures.
set_case_analysis 0 [get_ports {scan_en tclk}]

# PCLK, at the period and setup uncertainty of the speed grade
source constraints/dsr_chip.grade.sdc
create_clock -name pclk -period $pclk_period [get_ports vin_clk]
set_clock_uncertainty -setup $pclk_setup_uncertainty [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Forwarded PCLK
# vout_clk is PCLK leaving through its own pad, so the video outputs are timed against its edge at the port.
create_generated_clock -name vout_clk -source [get_ports vin_clk] -master_clock pclk -divide_by 1 [get_ports vout_clk]
set_clock_uncertainty -setup $pclk_setup_uncertainty [get_clocks vout_clk]
set_clock_uncertainty -hold 0.05 [get_clocks vout_clk]

# Video in
set video_in [get_ports {vin_data[*] vin_valid vin_lsync vin_psync}]
set_input_delay -clock pclk -max 4.5 $video_in
set_input_delay -clock pclk -min 0.0 $video_in

# Video out
set video_out [get_ports {vout_pix[*] vout_tag vout_valid vout_lsync vout_psync}]
set_output_delay -clock vout_clk -max 5.0 $video_out
set_output_delay -clock vout_clk -min 0.0 $video_out

# SPI and scan pins on PCLK
# In capture the SPI flops sit 2.6 ns down the PCLK tree, so the flow pads the
# SPI inputs for hold in this mode alone. The tester drives these inputs at
# most 2 ns after the PCLK edge at its pad.
# spi_miso leaves its falling-edge flop through the 16 mA pad, which takes
# 4.5 ns into the board load, and is strobed at the next falling edge.
set test_in [get_ports {spi_cs_n spi_mosi scan_in[*]}]
set_input_delay -clock pclk -max 2.0 $test_in
set_input_delay -clock pclk -min 0.0 $test_in
set_output_delay -clock pclk -clock_fall -max 0.0 [get_ports spi_miso]
set_output_delay -clock pclk -clock_fall -min 0.0 [get_ports spi_miso]
# scan_out holds still in capture, since its retiming flops run on tclk.
set_output_delay -clock pclk -max 5.0 [get_ports scan_out[*]]
set_output_delay -clock pclk -min 0.0 [get_ports scan_out[*]]

# Reset and interrupt
# In test mode rst_n bypasses its synchronizers and reaches every register directly, so it is bounded, not timed.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# irq is a level that the host reads on no clock of ours, so it gets a bound of its own.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
