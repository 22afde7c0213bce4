# Simulator commands of the project's own checks (checks/checks.mk)

# Every simulation starts from X. The generated cell models are zero-delay,
# and the kit's models run with their specify blocks off.
CHECKS_THREADS ?= 3
CHECKS_SIM = poppy sim --threads $(CHECKS_THREADS) -DFUNCTIONAL --timescale 1ns/1ps
checks_simulate = $(CHECKS_SIM) -f $(1) --top tb > $(2) 2>&1
checks_simulate_kit = $(CHECKS_SIM) -nospecify -f $(1) --top tb > $(2) 2>&1

# Timing simulations: the kit's models with their specify blocks and the SDF
# of one corner, the slow corner at its late delays and the fast one at its
# early delays. Negative limits act as the Liberty gives them. Each run takes
# one thread, so that the runs go side by side within the checks' threads.
CHECKS_SIM_TIMED = poppy sim --threads 1 --timescale 1ns/1ps +neg_tchk
checks_simulate_timed = $(CHECKS_SIM_TIMED) -sdf_mtm $(if $(filter fast,$(3)),min,max) -f $(1) --top tb > $(2) 2>&1
# the simulator's reports of a failed timing check and of SDF entries it could not apply
# It prints at most 100 failures of one check statement over all instances of a model.
CHECKS_SIM_FINDINGS = --violation 'timing check (\S+) failed in (\S+) at tick (\d+)' --unapplied '(\d+) entries were not applied'
