# Memory BIST mode: the BIST runs on the functional clocks, pins and budgets
source constraints/dsr_chip.func.sdc
