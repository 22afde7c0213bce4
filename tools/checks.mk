# Simulator commands of the project's own checks (checks/checks.mk)

# Every simulation starts from X. The generated cell models are zero-delay,
# and the kit's models run with their specify blocks off.
CHECKS_THREADS ?= 3
CHECKS_SIM = poppy sim --threads $(CHECKS_THREADS) -DFUNCTIONAL --timescale 1ns/1ps
checks_simulate = $(CHECKS_SIM) -f $(1) --top tb > $(2) 2>&1
checks_simulate_kit = $(CHECKS_SIM) -nospecify -f $(1) --top tb > $(2) 2>&1
