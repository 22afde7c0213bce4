# Release reports of timing, IR drop, scan and memory BIST, made from one
# sign-off run and one run of the project's own checks

PYTHON ?= python3
SIGNOFF_RUN ?= build/signoff/dsr_chip
CHECKS_RUN ?= build/checks
REPORTS_DIR ?= doc/reports
REPORTS_BAD ?= build/reports/bad

REPORT_PATHS ?= build/reports/paths
VIEWS_CHECK ?= $(HANDOFF_DIR)/check-views

# the 110 MHz grade's run of the same layout, and our sessions on it
SIGNOFF_RUN_110 ?= build/signoff/dsr_chip_110
REPORT_PATHS_110 ?= build/reports/paths_110

.PHONY: reports reports-timing reports-ir reports-scan reports-bist reports-bad report-paths report-paths-110

reports: reports-timing reports-ir reports-scan reports-bist

# The timing report also reads the port slacks of make check-views and the
# paths of make report-paths and make report-paths-110.
timing_grades = --grade 110 $(SIGNOFF_RUN_110) $(REPORT_PATHS_110)
reports-timing:
	$(PYTHON) scripts/reports/timing_report.py --signoff $(SIGNOFF_RUN) --checks $(CHECKS_RUN) \
	    --paths $(REPORT_PATHS) --views $(VIEWS_CHECK) $(timing_grades) --out $(REPORTS_DIR)/timing.rst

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

report-paths-110:
	$(MAKE) --no-print-directory report-paths SIGNOFF_RUN=$(SIGNOFF_RUN_110) REPORT_PATHS=$(REPORT_PATHS_110)

$(REPORT_PATHS)/%/paths.tsv: $(SIGNOFF_RUN)/report.json scripts/reports/signoff_paths.tcl scripts/reports/timing_paths.tcl
	@mkdir -p $(@D)
	PATHS_RUN=$(SIGNOFF_RUN) PATHS_MODE=$(word 1,$(subst /, ,$*)) PATHS_CORNER=$(word 2,$(subst /, ,$*)) PATHS_OUT=$(@D) \
	    openroad -threads 1 -no_splash -exit scripts/reports/signoff_paths.tcl > $(@D)/paths.log 2>&1 \
	    || { rm -f $@; tail -20 $(@D)/paths.log; exit 1; }
	@grep -q "^paths: .* as in the run" $(@D)/paths.log || { rm -f $@; echo "report-paths: FAIL, $* did not finish"; exit 1; }

reports-ir:
	$(PYTHON) scripts/reports/ir_report.py --signoff $(SIGNOFF_RUN) --checks $(CHECKS_RUN) --out $(REPORTS_DIR)/ir.rst

reports-scan:
	$(PYTHON) scripts/reports/scan_report.py --signoff $(SIGNOFF_RUN) --checks $(CHECKS_RUN) --out $(REPORTS_DIR)/scan.rst

reports-bist:
	$(PYTHON) scripts/reports/bist_report.py --checks $(CHECKS_RUN) --out $(REPORTS_DIR)/bist.rst

# Bad inputs
# The runs are mirrored by links, and one input of each report is replaced by
# a damaged copy. Each generator must fail with the message that names the
# damage, so that a failure for another reason does not count.
REPORTS_BAD_SIGNOFF := $(REPORTS_BAD)/signoff
REPORTS_BAD_CHECKS := $(REPORTS_BAD)/checks
reports_damage = $(2) $(1) > $(1).damaged && mv $(1).damaged $(1)

.PHONY: reports-bad-links reports-bad-timing reports-bad-timing-paths reports-bad-timing-groups \
        reports-bad-timing-views reports-bad-timing-view-paths reports-bad-timing-clocks reports-bad-timing-wires \
        reports-bad-timing-name-map reports-bad-timing-port-skew reports-bad-timing-offset reports-bad-ir \
        reports-bad-scan reports-bad-scan-spare reports-bad-bist

reports-bad: reports-bad-timing reports-bad-timing-paths reports-bad-timing-groups reports-bad-timing-views \
             reports-bad-timing-view-paths reports-bad-timing-clocks reports-bad-timing-wires \
             reports-bad-timing-name-map reports-bad-timing-port-skew reports-bad-timing-offset reports-bad-ir \
             reports-bad-scan reports-bad-scan-spare reports-bad-bist
	@echo "reports-bad: every generator failed on its damaged input"

reports-bad-links:
	rm -rf $(REPORTS_BAD) && mkdir -p $(REPORTS_BAD)
	cp -rs $(abspath $(SIGNOFF_RUN)) $(REPORTS_BAD_SIGNOFF)
	cp -rs $(abspath $(CHECKS_RUN)) $(REPORTS_BAD_CHECKS)

# The timing cases share the generator, so each one damages a mirror of its own.
timing_mirror = rm -rf $(2) && cp -rs $(abspath $(1)) $(2)
timing_bad = $(PYTHON) scripts/reports/timing_report.py --signoff $(1) --checks $(CHECKS_RUN) --paths $(2) \
    --views $(3) --handoff $(or $(4),$(HANDOFF_DIR)) $(or $(5),$(timing_grades)) --out $(REPORTS_BAD)/timing.rst \
    2> $(REPORTS_BAD)/timing.err

# The resistors of one net are cut from a SPEF, the net being found by its name in the name map.
spef_cut = awk '$$2 == "$(1)" && !id { id = $$1 } $$1 == "*D_NET" { cut = $$2 == id } cut && $$1 == "*RES" { skip = 1 } \
    $$1 == "*END" { skip = 0 } !skip'

# a path report with one line cut short
reports-bad-timing: reports-bad-links
	$(call reports_damage,$(REPORTS_BAD_SIGNOFF)/timing/func/slow_1p08V_125C/setup.rpt,sed '12s/^\(.\{30\}\).*/\1/')
	! $(call timing_bad,$(REPORTS_BAD_SIGNOFF),$(REPORT_PATHS),$(VIEWS_CHECK))
	grep "setup.rpt:12: unparsed line" $(REPORTS_BAD)/timing.err

# an own session on the run that stopped before its end line
reports-bad-timing-paths: reports-bad-links
	$(call timing_mirror,$(REPORT_PATHS),$(REPORTS_BAD)/paths)
	$(call reports_damage,$(REPORTS_BAD)/paths/shift/fast_1p32V_m40C/paths.tsv,sed '/^end$$/d')
	! $(call timing_bad,$(SIGNOFF_RUN),$(REPORTS_BAD)/paths,$(VIEWS_CHECK))
	grep "fast_1p32V_m40C/paths.tsv has no end line" $(REPORTS_BAD)/timing.err

# a group path report with one line cut short
reports-bad-timing-groups: reports-bad-links
	$(call timing_mirror,$(REPORT_PATHS),$(REPORTS_BAD)/groups)
	$(call reports_damage,$(REPORTS_BAD)/groups/bist/slow_1p08V_125C/groups.rpt,sed '12s/^\(.\{30\}\).*/\1/')
	! $(call timing_bad,$(SIGNOFF_RUN),$(REPORTS_BAD)/groups,$(VIEWS_CHECK))
	grep "groups.rpt:12: unparsed line" $(REPORTS_BAD)/timing.err

# a slack line of the views' check without its startpoint
reports-bad-timing-views: reports-bad-links
	$(call timing_mirror,$(VIEWS_CHECK),$(REPORTS_BAD)/views-check)
	$(call reports_damage,$(REPORTS_BAD)/views-check/typical.capture.tsv,sed '100s/\t[^\t]*$$//')
	! $(call timing_bad,$(SIGNOFF_RUN),$(REPORT_PATHS),$(REPORTS_BAD)/views-check)
	grep "typical.capture.tsv:100: unparsed slack line of 6 fields" $(REPORTS_BAD)/timing.err

# a port path report of the views' check with one line cut short
reports-bad-timing-view-paths: reports-bad-links
	$(call timing_mirror,$(VIEWS_CHECK),$(REPORTS_BAD)/view-paths)
	$(call reports_damage,$(REPORTS_BAD)/view-paths/slow.func.ports.rpt,sed '12s/^\(.\{30\}\).*/\1/')
	! $(call timing_bad,$(SIGNOFF_RUN),$(REPORT_PATHS),$(REPORTS_BAD)/view-paths)
	grep "slow.func.ports.rpt:12: unparsed line" $(REPORTS_BAD)/timing.err

# a clock line of the sign-off analysis without its source pin
reports-bad-timing-clocks: reports-bad-links
	$(call timing_mirror,$(SIGNOFF_RUN),$(REPORTS_BAD)/clocks)
	$(call reports_damage,$(REPORTS_BAD)/clocks/timing/shift/slow_1p08V_125C/sta.tsv,sed '/^clock\ttclk_g3\t/s/\t[^\t]*$$//')
	! $(call timing_bad,$(REPORTS_BAD)/clocks,$(REPORT_PATHS),$(VIEWS_CHECK))
	grep "slow_1p08V_125C/sta.tsv: unparsed clock line" $(REPORTS_BAD)/timing.err

# a sign-off SPEF of the slow corner whose nets have all lost their
# resistors. Every wire into a core stage of a path whose port slack differs
# by over 50 ps from the views' is read from it, at whichever port and net a
# layout puts that difference, and it must fail the report. An earlier form
# of this case cut one reset tree buffer's net, which the layout of 2.0 no
# longer has.
spef_cut_resistors = awk '$$1 == "*D_NET" { skip = 0 } $$1 == "*RES" { skip = 1 } $$1 == "*END" { skip = 0 } !skip'
reports-bad-timing-wires: reports-bad-links
	$(call timing_mirror,$(SIGNOFF_RUN),$(REPORTS_BAD)/wires)
	$(call reports_damage,$(REPORTS_BAD)/wires/parasitics/slow_1p08V_125C.spef,$(spef_cut_resistors))
	! grep -q "^\*RES" $(REPORTS_BAD)/wires/parasitics/slow_1p08V_125C.spef
	! $(call timing_bad,$(REPORTS_BAD)/wires,$(REPORT_PATHS),$(VIEWS_CHECK))
	grep "slow_1p08V_125C.spef: net \S* has no resistor path from " $(REPORTS_BAD)/timing.err

# a SPEF of the views without its name map
reports-bad-timing-name-map: reports-bad-links
	$(call timing_mirror,$(HANDOFF_DIR),$(REPORTS_BAD)/handoff)
	$(call reports_damage,$(REPORTS_BAD)/handoff/dsr_chip_slow.spef,sed '/^\*NAME_MAP/d')
	! $(call timing_bad,$(SIGNOFF_RUN),$(REPORT_PATHS),$(REPORTS_BAD)/handoff/check-views,$(REPORTS_BAD)/handoff)
	grep "dsr_chip_slow.spef has no \*NAME_MAP" $(REPORTS_BAD)/timing.err

# the 110 MHz run without the PCLK port skew in capture at the fast corner
reports-bad-timing-port-skew: reports-bad-links
	$(call timing_mirror,$(SIGNOFF_RUN_110),$(REPORTS_BAD)/skew)
	$(call reports_damage,$(REPORTS_BAD)/skew/report.json,$(PYTHON) -c "import json; import sys; report = json.load(open(sys.argv[1])); \
	    items = report['checks']['clocks']['items']; \
	    items[:] = [item for item in items if item['name'] != 'port_skew/capture/fast_1p32V_m40C/pclk']; \
	    print(json.dumps(report))")
	! $(call timing_bad,$(SIGNOFF_RUN),$(REPORT_PATHS),$(VIEWS_CHECK),,--grade 110 $(REPORTS_BAD)/skew $(REPORT_PATHS_110))
	grep "skew/report.json has no port skew of pclk in capture at fast_1p32V_m40C" $(REPORTS_BAD)/timing.err

# a video out path of the 110 MHz sessions at the slow corner whose capture clock is renamed
reports-bad-timing-offset: reports-bad-links
	$(call timing_mirror,$(REPORT_PATHS_110),$(REPORTS_BAD)/offset)
	$(call reports_damage,$(REPORTS_BAD)/offset/func/slow_1p08V_125C/ports.rpt,sed 's/clock vout_clk (rise edge)/clock late_clk (rise edge)/')
	grep -q "clock late_clk (rise edge)" $(REPORTS_BAD)/offset/func/slow_1p08V_125C/ports.rpt
	! $(call timing_bad,$(SIGNOFF_RUN),$(REPORT_PATHS),$(VIEWS_CHECK),,--grade 110 $(SIGNOFF_RUN_110) $(REPORTS_BAD)/offset)
	grep "110 MHz func slow_1p08V_125C: the path to vout_.* is not captured by vout_clk" $(REPORTS_BAD)/timing.err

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

# The chain list with the first register of the RTL marked as a spare. It
# damages a mirror of its own, since the case before it cuts the chain log
# of the shared one.
reports-bad-scan-spare: reports-bad-links
	$(call timing_mirror,$(CHECKS_RUN),$(REPORTS_BAD)/spare_checks)
	$(call reports_damage,$(REPORTS_BAD)/spare_checks/scan/chains.txt,perl -pe 'if (!$$seen && /^\d+ u_core\.\S+ rise$$/) { s/$$/ spare/; $$seen = 1 }')
	grep -q "^[0-9]* u_core\.[^ ]* rise spare$$" $(REPORTS_BAD)/spare_checks/scan/chains.txt
	! $(PYTHON) scripts/reports/scan_report.py --signoff $(SIGNOFF_RUN) --checks $(REPORTS_BAD)/spare_checks \
	    --out $(REPORTS_BAD)/scan.rst 2> $(REPORTS_BAD)/scan.err
	grep "chains.txt: u_core\.[^ ]* is marked spare, but its name does not start with spare_" $(REPORTS_BAD)/scan.err

# the faulty-macro simulation without its result line
reports-bad-bist: reports-bad-links
	$(call reports_damage,$(REPORTS_BAD_CHECKS)/bad/bist/sim.log,sed '/^BIST result/d')
	! $(PYTHON) scripts/reports/bist_report.py --checks $(REPORTS_BAD_CHECKS) --out $(REPORTS_BAD)/bist.rst \
	    2> $(REPORTS_BAD)/bist.err
	grep "0 lines for the BIST result" $(REPORTS_BAD)/bist.err
