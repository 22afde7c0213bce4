# Cashewen-DSR: synthesis, layout, tests and sign-off from a clean checkout

SHELL := /bin/bash
.DEFAULT_GOAL := all

# Speed grade in MHz whose constraints synthesis and the layout stages read
# (constraints/dsr_chip.grade.sdc). One layout is signed off at both grades,
# and it is built at the faster one.
GRADE ?= 110
export DSR_GRADE := $(GRADE)

include tools/tools.mk
include tools/structure.mk
include flow/flow.mk
include tools/checks.mk
include checks/checks.mk
include scripts/reports/interface.mk
include scripts/reports/reports.mk
include tb/proofs/proofs.mk

SIGNOFF_CONFIG := signoff/dsr_chip.toml

.PHONY: all test-model cases bench early signoff ci clean

all: $(FLOW_DIR)/final.gds doc/layout.png $(HANDOFF_VIEWS)

# reference model and its cases
test-model:
	$(PYTHON) model/test_model.py

cases:
	$(PYTHON) tests/cases/make_cases.py

# testbench, design rules and the locked limits
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench

# constraints and exceptions before routing, on the placed design
early: $(FLOW_DIR)/place.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/place.def

# Every check of the sign-off command on the latest layout, and beside it the
# project's own checks and the equivalence of the routed netlist, whose output
# goes to build/checks.log. The antenna check, which takes longest, runs
# beside the others. All of them run to the end, and the target fails when
# any of them does. A run that decides something is recorded with
# SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=
signoff: all $(FLOW_DIR)/final.signoff.odb
	@mkdir -p build
	$(MAKE) --no-print-directory -k -j 2 checks equiv-final > build/checks.log 2>&1 & checks=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	wait $$checks || status=1; \
	grep -h -E "^(PASS|FAIL) |Verdict: |\*\*\* " build/checks.log; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/synth build/flow build/signoff
