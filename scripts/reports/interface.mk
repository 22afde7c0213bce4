# Interface documents and load checks of the hand-off views

REPORTS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: pinout spare-table check-views check-views-bad

# Pinout
# The generator reads the DEF where the flow left it, so this target never
# starts the flow. Its clock table gives the periods of the 100 MHz grade,
# whatever grade the layout stages read, since the constraints take the
# period from DSR_GRADE.
PINOUT_DEF ?= $(FLOW_DIR)/final.def
pinout:
	@test -f $(PINOUT_DEF) || { echo "pinout: no $(PINOUT_DEF)"; exit 1; }
	DSR_GRADE=100 $(PYTHON) scripts/reports/pinout.py --def $(PINOUT_DEF) --lef $(REPORTS_PLATFORM)/lef/sg13g2_io.lef \
	    --lef $(REPORTS_PLATFORM)/lef/bondpad_70x70.lef -o doc/pinout.rst

# Spare groups
# The table is written from the routed DEF where the flow left it, and names
# the layout by the first eight digits of the DEF's MD5. make spare-table
# writes the committed document, and the hand-off gets a table of its own
# layout.
SPARE_TABLE_DEF ?= $(FLOW_DIR)/final.def
spare_table = $(PYTHON) scripts/reports/spare_table.py $(1) --layout $$(md5sum < $(1) | cut -c1-8) --out $(2)
spare-table:
	@test -f $(SPARE_TABLE_DEF) || { echo "spare-table: no $(SPARE_TABLE_DEF)"; exit 1; }
	$(call spare_table,$(SPARE_TABLE_DEF),doc/spare_groups.rst)

$(HANDOFF_DIR)/spare_groups.rst: $(FLOW_DIR)/final.def scripts/reports/spare_table.py
	@mkdir -p $(@D)
	$(call spare_table,$<,$@)

# Hand-off views
# Each view is read as its user reads it: the GDS by KLayout, the abstract and
# the timing models by OpenROAD, and the netlist with each corner's SPEF and
# each mode's constraints of each speed grade by OpenSTA, one session for
# each corner, mode and grade. An error, a
# failed check or any warning in a log fails the target. A session fails on a
# negative setup or hold slack, which includes a port that misses its budget,
# and on a cell that drives nothing. Every session runs, and each one writes
# its slacks and port paths for the timing report, those of the 100 MHz grade
# in check-views and those of another grade in check-views-GRADE. The views are
# not rebuilt here (make handoff).
CHECK_VIEWS_LOGS = $(HANDOFF_DIR)/check-views
check_views_out = $(CHECK_VIEWS_LOGS)$(if $(filter 100,$(1)),,-$(1))
CHECK_VIEWS_GDS = $(FLOW_DIR)/final.gds
check_views_log = ! grep -v "^check-views" $(1) | grep -E -i "warning|error" || { echo "check-views: FAIL, warnings or errors in $(1)"; exit 1; }

# One session for each corner, mode and grade, CHECK_VIEWS_JOBS of them side
# by side on one thread each. Each log ends with the session's exit status.
CHECK_VIEWS_JOBS ?= 3
CHECK_VIEWS_SESSIONS = $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
    $(call check_views_out,$(grade))/$(corner).$(mode).log)))

# $(call check_views_session,GRADE), the rule of a grade's sessions, whose stem is CORNER.MODE
define check_views_session
$(call check_views_out,$(1))/%.log: FORCE
	@mkdir -p $$(@D)
	-CHECK_HANDOFF=$(HANDOFF_DIR) CHECK_VIEW=corner CHECK_CORNER=$$(word 1,$$(subst ., ,$$*)) \
	    CHECK_MODE=$$(word 2,$$(subst ., ,$$*)) CHECK_OUT=$$(@D) CHECK_GRADE=$(1) \
	    CHECK_SDC=$(HANDOFF_DIR)/$(call handoff_name,$(1)).$$(word 2,$$(subst ., ,$$*)).sdc \
	    sta -threads 1 -no_splash -exit scripts/reports/check_views.tcl > $$@ 2>&1; echo "check-views-exit $$$$?" >> $$@
endef
$(foreach grade,$(HANDOFF_GRADES),$(eval $(call check_views_session,$(grade))))

check-views:
	@mkdir -p $(CHECK_VIEWS_LOGS)
	@for view in $(CHECK_VIEWS_GDS) $(HANDOFF_VIEWS); do \
	    test -f $$view || { echo "check-views: FAIL, no $$view (make handoff)"; exit 1; }; \
	done
	$(PYTHON_EXE) -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    tops = layout.top_cells(); box = tops[0].dbbox() if len(tops) == 1 else None; \
	    print('check-views: GDS top cells', ' '.join(cell.name for cell in tops), 'box', box, 'um'); \
	    good = box is not None and tops[0].name == 'dsr_chip' and abs(box.width() - float(sys.argv[2])) < 0.01 \
	        and abs(box.height() - float(sys.argv[3])) < 0.01; \
	    sys.exit(0 if good else 'check-views: FAIL, the GDS is not one dsr_chip of the die size')" \
	    $(CHECK_VIEWS_GDS) $(DIE_WIDTH) $(DIE_HEIGHT) > $(CHECK_VIEWS_LOGS)/gds.log 2>&1 \
	    || { cat $(CHECK_VIEWS_LOGS)/gds.log; exit 1; }
	@grep "^check-views" $(CHECK_VIEWS_LOGS)/gds.log
	CHECK_HANDOFF=$(HANDOFF_DIR) CHECK_VIEW=abstract \
	    CHECK_MODELS="$(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_name,$(grade))_$(corner)))" \
	    CHECK_DIE_WIDTH=$(DIE_WIDTH) CHECK_DIE_HEIGHT=$(DIE_HEIGHT) \
	    openroad -threads $(THREADS) -no_splash -exit scripts/reports/check_views.tcl > $(CHECK_VIEWS_LOGS)/abstract.log 2>&1 \
	    || { tail -20 $(CHECK_VIEWS_LOGS)/abstract.log; exit 1; }
	@$(call check_views_log,$(CHECK_VIEWS_LOGS)/abstract.log)
	@grep "^check-views" $(CHECK_VIEWS_LOGS)/abstract.log
	$(MAKE) --no-print-directory -j $(CHECK_VIEWS_JOBS) $(CHECK_VIEWS_SESSIONS)
	@failed=""; $(foreach grade,$(HANDOFF_GRADES),for log in $(filter $(call check_views_out,$(grade))/%,$(CHECK_VIEWS_SESSIONS)); do \
	    grep -q "^check-views-exit 0$$" $$log || grep -q "^check-views: FAIL" $$log \
	        || { tail -20 $$log; echo "check-views: FAIL, the session of $$log did not finish"; exit 1; }; \
	    $(call check_views_log,$$log); \
	    grep "^check-views: " $$log; \
	    ! grep -q "^check-views: FAIL" $$log || failed="$$failed $$log"; \
	    $(PYTHON) scripts/reports/view_ports.py $${log%.log}.tsv --grade $(grade) || failed="$$failed $$log"; \
	done;) \
	test -z "$$failed" || { echo "check-views: FAIL in$$failed"; exit 1; }
	@echo "check-views: PASS at $(HANDOFF_GRADES) MHz"

# Bad views
# Links to the views, with the functional constraints of one video output
# tightened to the whole period at each grade (vout_pix[0] at 100 MHz and
# vout_pix[1] at 110 MHz) and two buffers added to the netlist that drive
# nothing, one of them with "spare_" inside its name. The check must fail on
# all of them, at the slow corner in func, and name no real spare among the
# cells that drive nothing.
CHECK_VIEWS_BAD = build/reports/bad/views
check-views-bad:
	rm -rf $(CHECK_VIEWS_BAD) && mkdir -p $(CHECK_VIEWS_BAD)
	cp -s $(abspath $(HANDOFF_VIEWS)) $(CHECK_VIEWS_BAD)/
	rm $(CHECK_VIEWS_BAD)/dsr_chip.func.sdc $(CHECK_VIEWS_BAD)/dsr_chip_110.func.sdc $(CHECK_VIEWS_BAD)/dsr_chip.v
	sed '/set_output_delay .* -max .*vout_pix\[0\]/s/set_output_delay [0-9.]*/set_output_delay 10.0/' \
	    $(HANDOFF_DIR)/dsr_chip.func.sdc > $(CHECK_VIEWS_BAD)/dsr_chip.func.sdc
	grep -q "set_output_delay 10.0 .*vout_pix\[0\]" $(CHECK_VIEWS_BAD)/dsr_chip.func.sdc
	sed '/set_output_delay .* -max .*vout_pix\[1\]/s/set_output_delay [0-9.]*/set_output_delay 9.0909/' \
	    $(HANDOFF_DIR)/dsr_chip_110.func.sdc > $(CHECK_VIEWS_BAD)/dsr_chip_110.func.sdc
	grep -q "set_output_delay 9.0909 .*vout_pix\[1\]" $(CHECK_VIEWS_BAD)/dsr_chip_110.func.sdc
	awk '/^endmodule/ { print "  wire idle_net, idle_spare_net;"; print "  sg13g2_buf_1 idle_buffer (.A(1'"'"'b0), .X(idle_net));"; \
	    print "  sg13g2_buf_1 idle_spare_buffer (.A(1'"'"'b0), .X(idle_spare_net));" } { print }' \
	    $(HANDOFF_DIR)/dsr_chip.v > $(CHECK_VIEWS_BAD)/dsr_chip.v
	! $(MAKE) --no-print-directory check-views HANDOFF_DIR=$(CHECK_VIEWS_BAD) HANDOFF_CORNERS=slow HANDOFF_MODES=func \
	    > $(CHECK_VIEWS_BAD)/check.log 2>&1
	grep "^check-views: FAIL slow func at 100 MHz:.*ports that miss their budget:.*vout_pix\[0\] setup" \
	    $(CHECK_VIEWS_BAD)/check-views/slow.func.log
	grep "^check-views: FAIL slow func at 100 MHz:.*cells that drive nothing:.*idle_buffer" $(CHECK_VIEWS_BAD)/check-views/slow.func.log
	grep "^check-views: FAIL slow func at 100 MHz:.*cells that drive nothing:.*idle_spare_buffer" $(CHECK_VIEWS_BAD)/check-views/slow.func.log
	! grep "^check-views: FAIL .*cells that drive nothing:.* spare_g" $(CHECK_VIEWS_BAD)/check-views/slow.func.log
	! grep -q "^ *sg13g2_\w* spare_g" $(HANDOFF_DIR)/dsr_chip.v \
	    || grep "^check-views: slow func at 100 MHz, .* spare groups: .* spare gates with open outputs" \
	    $(CHECK_VIEWS_BAD)/check-views/slow.func.log
	grep "^check-views: FAIL slow func at 110 MHz:.*ports that miss their budget:.*vout_pix\[1\] setup" \
	    $(CHECK_VIEWS_BAD)/check-views-110/slow.func.log
	@echo "check-views-bad: the check failed on the tightened port of each grade and the idle buffers"
