# Release reports of timing, IR drop, scan and memory BIST, made from one
# sign-off run and one run of the project's own checks

PYTHON ?= python3
SIGNOFF_RUN ?= build/signoff/dsr_chip
CHECKS_RUN ?= build/checks
REPORTS_DIR ?= doc/reports
REPORTS_BAD ?= build/reports/bad

REPORT_PATHS ?= build/reports/paths

.PHONY: reports reports-timing reports-ir reports-scan reports-bist reports-bad report-paths

reports: reports-timing reports-ir reports-scan reports-bist

reports-timing:
	$(PYTHON) scripts/reports/timing_report.py --signoff $(SIGNOFF_RUN) --checks $(CHECKS_RUN) --out $(REPORTS_DIR)/timing.rst

reports-ir:
	$(PYTHON) scripts/reports/ir_report.py --signoff $(SIGNOFF_RUN) --checks $(CHECKS_RUN) --out $(REPORTS_DIR)/ir.rst

reports-scan:
	$(PYTHON) scripts/reports/scan_report.py --signoff $(SIGNOFF_RUN) --checks $(CHECKS_RUN) --out $(REPORTS_DIR)/scan.rst

reports-bist:
	$(PYTHON) scripts/reports/bist_report.py --checks $(CHECKS_RUN) --out $(REPORTS_DIR)/bist.rst

# Paths by group and at the ports
# One OpenROAD session for each mode and corner reads exactly what the
# sign-off run timed and must reach the run's worst slacks. Each session runs
# on one thread, so make -j sets how many threads are busy.
REPORT_PATHS_MODES := func shift capture bist
REPORT_PATHS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
REPORT_PATHS_TSV := $(foreach mode,$(REPORT_PATHS_MODES),$(foreach corner,$(REPORT_PATHS_CORNERS),\
                      $(REPORT_PATHS)/$(mode)/$(corner)/paths.tsv))

report-paths: $(REPORT_PATHS_TSV)
	@grep -h "^paths: " $(REPORT_PATHS_TSV:.tsv=.log)

$(REPORT_PATHS)/%/paths.tsv: $(SIGNOFF_RUN)/report.json scripts/reports/signoff_paths.tcl scripts/reports/timing_paths.tcl
	@mkdir -p $(@D)
	PATHS_RUN=$(SIGNOFF_RUN) PATHS_MODE=$(word 1,$(subst /, ,$*)) PATHS_CORNER=$(word 2,$(subst /, ,$*)) PATHS_OUT=$(@D) \
	    openroad -threads 1 -no_splash -exit scripts/reports/signoff_paths.tcl > $(@D)/paths.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/paths.log; exit 1; }
	@grep -q "^paths: .* as in the run" $(@D)/paths.log || { rm -f $@; echo "report-paths: FAIL, $* did not finish"; exit 1; }

# Bad inputs
# The runs are mirrored by links, and one input of each report is replaced by
# a damaged copy. Each generator must fail with the message that names the
# damage, so that a failure for another reason does not count.
REPORTS_BAD_SIGNOFF := $(REPORTS_BAD)/signoff
REPORTS_BAD_CHECKS := $(REPORTS_BAD)/checks
reports_damage = $(2) $(1) > $(1).damaged && mv $(1).damaged $(1)

.PHONY: reports-bad-links reports-bad-timing reports-bad-ir reports-bad-scan reports-bad-bist

reports-bad: reports-bad-timing reports-bad-ir reports-bad-scan reports-bad-bist
	@echo "reports-bad: every generator failed on its damaged input"

reports-bad-links:
	rm -rf $(REPORTS_BAD) && mkdir -p $(REPORTS_BAD)
	cp -rs $(abspath $(SIGNOFF_RUN)) $(REPORTS_BAD_SIGNOFF)
	cp -rs $(abspath $(CHECKS_RUN)) $(REPORTS_BAD_CHECKS)

# a path report with one line cut short
reports-bad-timing: reports-bad-links
	$(call reports_damage,$(REPORTS_BAD_SIGNOFF)/timing/func/slow_1p08V_125C/setup.rpt,sed '12s/^\(.\{30\}\).*/\1/')
	! $(PYTHON) scripts/reports/timing_report.py --signoff $(REPORTS_BAD_SIGNOFF) --checks $(CHECKS_RUN) \
	    --out $(REPORTS_BAD)/timing.rst 2> $(REPORTS_BAD)/timing.err
	grep "setup.rpt:12: unparsed line" $(REPORTS_BAD)/timing.err

# the shift IR log of a run that stopped before solving VSS
reports-bad-ir: reports-bad-links
	$(call reports_damage,$(REPORTS_BAD_CHECKS)/ir/ir.log,awk '/^########## IR report/ {n++} n < 2')
	! $(PYTHON) scripts/reports/ir_report.py --signoff $(SIGNOFF_RUN) --checks $(REPORTS_BAD_CHECKS) \
	    --out $(REPORTS_BAD)/ir.rst 2> $(REPORTS_BAD)/ir.err
	grep "not for VDD and VSS" $(REPORTS_BAD)/ir.err

# the chain list with one line cut short
reports-bad-scan: reports-bad-links
	$(call reports_damage,$(REPORTS_BAD_CHECKS)/scan/chains.log,sed '4s/ shift cycles.*//')
	! $(PYTHON) scripts/reports/scan_report.py --signoff $(SIGNOFF_RUN) --checks $(REPORTS_BAD_CHECKS) \
	    --out $(REPORTS_BAD)/scan.rst 2> $(REPORTS_BAD)/scan.err
	grep "chains.log: unparsed line" $(REPORTS_BAD)/scan.err

# the faulty-macro simulation without its result line
reports-bad-bist: reports-bad-links
	$(call reports_damage,$(REPORTS_BAD_CHECKS)/bad/bist/sim.log,sed '/^BIST result/d')
	! $(PYTHON) scripts/reports/bist_report.py --checks $(REPORTS_BAD_CHECKS) --out $(REPORTS_BAD)/bist.rst \
	    2> $(REPORTS_BAD)/bist.err
	grep "0 lines for the BIST result" $(REPORTS_BAD)/bist.err
