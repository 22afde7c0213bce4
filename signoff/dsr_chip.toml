# Cashewen-DSR chip, flat, at the 100 MHz grade
include = ["signoff/dsr_chip.limits.toml", "signoff/dsr_chip.common.toml"]
design = "design.json"

# Modes, func first
# The last file of each adds the metal of the pads and bond pads to the port
# nets, which the extraction leaves out.
[[mode]]
name = "func"
sdc = ["constraints/dsr_chip.common.sdc", "constraints/dsr_chip.func.sdc", "constraints/dsr_chip.pads.sdc"]
vars = { DSR_GRADE = "100" }

[[mode]]
name = "shift"
sdc = ["constraints/dsr_chip.common.sdc", "constraints/dsr_chip.shift.sdc", "constraints/dsr_chip.pads.sdc"]
vars = { DSR_GRADE = "100" }

[[mode]]
name = "capture"
sdc = ["constraints/dsr_chip.common.sdc", "constraints/dsr_chip.capture.sdc", "constraints/dsr_chip.pads.sdc"]
vars = { DSR_GRADE = "100" }

[[mode]]
name = "bist"
sdc = ["constraints/dsr_chip.common.sdc", "constraints/dsr_chip.bist.sdc", "constraints/dsr_chip.pads.sdc"]
vars = { DSR_GRADE = "100" }

