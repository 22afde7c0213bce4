# Cashewen-DSR chip, flat, at the 110 MHz grade: the same layout as dsr_chip,
# timed with PCLK and vout_clk at 9.0909 ns
include = ["signoff/dsr_chip_110.limits.toml", "signoff/dsr_chip.common.toml"]
design = "design_110.json"

# Modes, func first
# The last file of each adds the metal of the pads and bond pads to the port
# nets, which the extraction leaves out.
[[mode]]
name = "func"
sdc = ["constraints/dsr_chip.common.sdc", "constraints/dsr_chip.func.sdc", "constraints/dsr_chip.pads.sdc"]
vars = { DSR_GRADE = "110" }

[[mode]]
name = "shift"
sdc = ["constraints/dsr_chip.common.sdc", "constraints/dsr_chip.shift.sdc", "constraints/dsr_chip.pads.sdc"]
vars = { DSR_GRADE = "110" }

[[mode]]
name = "capture"
sdc = ["constraints/dsr_chip.common.sdc", "constraints/dsr_chip.capture.sdc", "constraints/dsr_chip.pads.sdc"]
vars = { DSR_GRADE = "110" }

[[mode]]
name = "bist"
sdc = ["constraints/dsr_chip.common.sdc", "constraints/dsr_chip.bist.sdc", "constraints/dsr_chip.pads.sdc"]
vars = { DSR_GRADE = "110" }


# Pins that the locked budgets leave out
# The shared file's port entries give the board's and the tester's times in
# ns, which the grade keeps: scan_out against PCLK, the SPI and scan pins in
# capture, and spi_miso in capture at the falling PCLK edge, wherever the
# period puts that edge. None of them follows the PCLK period, so none is
# restated here.
