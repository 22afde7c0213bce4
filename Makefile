# Cashewen-DSR: synthesis, layout, tests and sign-off from a clean checkout

SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk
include flow/flow.mk
include tools/checks.mk
include checks/checks.mk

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

# every check of the sign-off command on the latest layout, then the
# project's own checks; both run even when the first fails. A run that
# decides something is recorded with SIGNOFF_FLAGS=--record.
SIGNOFF_FLAGS ?=
signoff: all $(FLOW_DIR)/final.signoff.odb
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS); status=$$?; \
	$(MAKE) --no-print-directory -k checks || status=1; exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/synth build/flow build/signoff
