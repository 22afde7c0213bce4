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
include tools/bench.mk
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

# Sign-off of both speed grades on the latest layout: every check of the
# sign-off command for dsr_chip (100 MHz) and dsr_chip_110 (110 MHz), and
# beside them the project's own checks at both grades and the equivalence of
# the routed netlist. The levels run one after the other, each on all of
# SIGNOFF_JOBS: side by side, the two levels and the own checks' antenna
# decks ran this 47 GB machine out of memory (a level alone holds about
# 20 GB), and the kernel stopped one level without a verdict. Each level's
# output goes to build/signoff-LEVEL.log and the checks' to build/checks.log.
# All of them run to the end, and the target fails when any of them does. A
# run that decides something is recorded with SIGNOFF_FLAGS=--record, which
# both levels get, and then both must have rows in runs/signoff.csv.
SIGNOFF_LEVELS := dsr_chip dsr_chip_110
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_FLAGS ?=
signoff: all $(FLOW_DIR)/final.signoff.odb
	@mkdir -p build
	$(MAKE) --no-print-directory -k -j 2 checks equiv-final > build/checks.log 2>&1 & checks=$$!; \
	status=0; for level in $(SIGNOFF_LEVELS); do \
	    signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > build/signoff-$$level.log 2>&1 || status=1; \
	done; \
	wait $$checks || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	    grep -E "^(FAIL|ERROR) " build/signoff-$$level.log; \
	    verdict=$$(grep -E "^SIGNOFF " build/signoff-$$level.log | tail -1); \
	    echo "$$level: $${verdict:-no verdict, see build/signoff-$$level.log}"; \
	    test -n "$$verdict" || status=1; \
	    if [[ " $(SIGNOFF_FLAGS) " == *" --record "* ]] && ! grep -q "^$$level," runs/signoff.csv; then \
	        echo "$$level: no rows in runs/signoff.csv after --record"; status=1; \
	    fi; \
	done; \
	grep -h -E "^(PASS|FAIL) |Verdict: |\*\*\* " build/checks.log; \
	exit $$status

ci:
	bash .ci/run

clean:
	rm -rf build/synth build/flow build/signoff
