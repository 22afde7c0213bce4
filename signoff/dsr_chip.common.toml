# Cashewen-DSR chip, flat: the files, decks, macros, corners and cases that the
# implementation adds, shared by the 100 MHz and 110 MHz grades

[files]
synth = "build/synth/dsr_chip.v"
odb = "build/flow/final.signoff.odb"
gds = "build/flow/final.gds"

# DRC as at a release: a die of over 10,000 cells leaves out the kit's extra
# rules, which alone take over an hour on this one.
[decks]
extra_rules = false

# SRAM macros
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# The kit's corners, with the I/O pads' Liberty beside the cells
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and the scan output retiming flops are added by the layout flow, and the RTL ties scan_out low"

# Board drivers
# The kit's buf_4 stands in for every driver on the board, clocks included.
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

# Register crossing between SCLK and PCLK
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.req_toggle", "u_core.u_spi.probe_toggle", "u_core.u_regs.probe_echo"]
reason = "request, probe and echo toggles, each through a two-flop synchronizer in the other domain"

[[crossing]]
scheme = "other"
from = ["u_core.u_regs.ack_toggle"]
to = ["u_core.u_spi.tx_shift"]
reason = "READY is loaded from the raw acknowledge at the first edge of a frame, after SCLK has been idle since the last frame, and only the falling-edge MISO flop reads it half a period later"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_regs.ack_toggle"]
reason = "the acknowledge toggle, through a two-flop synchronizer in the SCLK domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.req_write", "u_core.u_spi.req_addr", "u_core.u_spi.req_wdata"]
reason = "the held request word, used on PCLK only once its toggle has passed the synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.ack_rdata"]
reason = "the read data, held from the acknowledge on and loaded into the SPI only once the acknowledge has passed its synchronizer"

# Chip reset
# SCLK may run while rst_n rises. The SPI registers that rst_n reaches are
# listed by rule. Every flop that the frame reset clears goes in the first
# group, a flop kept across frames only where the frame logic alone enables
# it, and every stage of the two synchronizers. A new SPI flop that rst_n
# reaches falls to the reset entry below, and fails there until it is listed.
# rx_shift has no reset and rst_n reaches nothing of it.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.bit_count", "u_core.u_spi.write_frame", "u_core.u_spi.read_issued",
      "u_core.u_spi.probe_sent", "u_core.u_spi.tx_shift", "u_core.u_spi.spi_miso",
      "u_core.u_spi.scan_extra",
      "u_core.u_spi.req_toggle", "u_core.u_spi.req_write", "u_core.u_spi.req_addr",
      "u_core.u_spi.req_wdata", "u_core.u_spi.probe_toggle", "u_core.u_spi.overrun",
      "u_core.u_spi.u_ack_sync.stage1", "u_core.u_spi.u_ack_sync.q",
      "u_core.u_spi.u_echo_sync.stage1", "u_core.u_spi.u_echo_sync.q",
      "u_core.u_spi.u_armed"]
modes = ["func", "bist"]
reason = "u_armed is 0 when rst_n rises and holds its own value, so no SCLK edge sets it. While it is 0 the frame reset (rst_n, armed and not spi_cs_n) holds the bit counter and every frame register at its reset value, so no request, probe or OVERRUN is enabled, and the synchronizers sample toggles that the PCLK side holds at their reset value for two more PCLK edges"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "the chip reset, released through the two-flop synchronizer of the PCLK domain"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in test mode rst_n bypasses its synchronizers and drives every reset directly, and the tester changes it only while the clocks are stopped"

# Pins that the locked budgets leave out

# scan_out holds still outside shift, since its retiming flops run on tclk,
# and gets the video output budget against PCLK.
[[timing.port]]
name = "scan_out*"
modes = ["func", "bist"]
output_ns = [0.0, 5.0]

# In capture the SPI flops run on PCLK, 2.6 ns down its tree, behind inputs
# that the flow pads for hold in this mode. The tester drives them at most
# 2 ns after the PCLK edge, and strobes spi_miso, which leaves a falling-edge
# flop through the 16 mA pad, at the next falling edge.
[[timing.port]]
name = "spi_*"
modes = ["capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 0.0]

# In capture scan_in reaches the first flop of each chain on PCLK and gets the
# SPI input timing. scan_out holds still and is strobed like the video outputs.
[[timing.port]]
name = "scan_*"
modes = ["capture"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 5.0]

# In shift the tester drives and strobes every pin with the scan timing. The
# video outputs are timed against the shift clock that vout_clk carries.
[[timing.port]]
name = "vin_*"
modes = ["shift"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = "vout_*"
modes = ["shift"]
output_ns = [0.0, 20.0]

# The SPI flops shift on the group 2 clock. spi_miso leaves its falling-edge
# flop half a period late, so it is strobed 10 ns before the next edge.
[[timing.port]]
name = "spi_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 10.0]

# Output pads drive the 10 pF board load
[[timing.macro_pin]]
name = ["u_pad_vout_clk/pad", "u_pad_vout_pix0/pad", "u_pad_vout_pix1/pad", "u_pad_vout_tag/pad",
        "u_pad_vout_valid/pad", "u_pad_vout_lsync/pad", "u_pad_vout_psync/pad",
        "u_pad_spi_miso/pad", "u_pad_irq/pad",
        "u_pad_scan_out0/pad", "u_pad_scan_out1/pad", "u_pad_scan_out2/pad", "u_pad_scan_out3/pad",
        "u_pad_scan_out4/pad", "u_pad_scan_out5/pad", "u_pad_scan_out6/pad", "u_pad_scan_out7/pad"]
reason = "the 16 mA output pad's Liberty capacitance limit (2.1 pF) lies below the 10 pF board load, which its delay tables cover up to 15 pF"

# The falling-edge MISO flop takes its capture clock from the group 2 mux,
# ahead of the delay cells that balance group 2 against the other groups, so
# that spi_miso reaches its pad through the 16 mA driver within one PCLK
# period in capture. In func and bist it runs on SCLK alone.
[[timing.offset]]
name = ["u_core.u_spi.spi_miso$_DFF_NP0_"]
reason = "clocked ahead of the group 2 root in capture for the spi_miso pin timing"

# Second testbench
# The row gaps case streamed at the pins. Its rows follow each other at every
# gap at which an error row write of the rescreen meets a read and goes one
# cycle late, which no run of the main bench does.
[[extra_bench]]
top = "dsr_stream_tb"
files = ["tests/bench/dsr_stream_tb.sv"]
plusargs = ["+case=row_gaps"]

# Faults that the main bench misses
[[fault]]
patch = "tests/faults/late_write_last_pixel.patch"
command = "make bench-stream"
says = "BENCH FAIL"
