# Functional mode: video on PCLK, register access on SCLK

# Mode pins
# test_mode, scan_en, tclk and scan_in are tied low on the board in functional use.
set_case_analysis 0 [get_ports {test_mode scan_en tclk scan_in[*]}]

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

# SCLK
create_clock -name sclk -period 100.0 [get_ports spi_sclk]
set_clock_uncertainty -setup 3.0 [get_clocks sclk]
set_clock_uncertainty -hold 0.05 [get_clocks sclk]

# Video in
# Port budgets count from the clock edge at its pad. The input registers see
# PCLK after its insertion delay, so the flow pads the input paths for hold.
set video_in [get_ports {vin_data[*] vin_valid vin_lsync vin_psync}]
set_input_delay -clock pclk -max 4.5 $video_in
set_input_delay -clock pclk -min 0.0 $video_in

# Video out
set video_out [get_ports {vout_pix[*] vout_tag vout_valid vout_lsync vout_psync}]
set_output_delay -clock vout_clk -max 5.0 $video_out
set_output_delay -clock vout_clk -min 0.0 $video_out

# SPI, mode 0
# The host launches spi_mosi and moves spi_cs_n on the falling edge, so both
# count from it and reach the sampling rising edge in the 10 ns left. The same
# reference times the frame reset that spi_cs_n drives for recovery and removal.
# spi_miso is launched on the falling edge and sampled by the host on the next rising edge.
set spi_in [get_ports {spi_cs_n spi_mosi}]
set_input_delay -clock sclk -clock_fall -max 40.0 $spi_in
set_input_delay -clock sclk -clock_fall -min 0.0 $spi_in
set_output_delay -clock sclk -max 40.0 [get_ports spi_miso]
set_output_delay -clock sclk -min 0.0 [get_ports spi_miso]

# Scan outputs
# scan_out holds still in functional use, since its retiming flops run on tclk.
set_output_delay -clock pclk -max 5.0 [get_ports scan_out[*]]
set_output_delay -clock pclk -min 0.0 [get_ports scan_out[*]]

# Register crossing
# SCLK and PCLK are unrelated. Each held word and toggle stays still for two
# PCLK cycles behind a two-flop synchronizer, so every crossing is bounded to
# one PCLK period and has no hold check.
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks sclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks sclk] -to [get_clocks pclk]
# The acknowledge toggle and the read data come back the same way.
set_max_delay $pclk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks sclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks sclk]

# Reset and interrupt
# rst_n is asynchronous and here reaches only the reset synchronizers and the SPI, so it is bounded, not timed.
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# irq is a level that the host reads on no clock of ours, so it gets a bound of its own.
set_max_delay 10.0 -ignore_clock_latency -to [get_ports irq]
set_false_path -hold -to [get_ports irq]
