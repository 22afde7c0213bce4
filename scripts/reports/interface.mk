# Interface documents and load checks of the hand-off views

REPORTS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: pinout check-views

# Pinout
# The generator reads the DEF where the flow left it, so this target never
# starts the flow.
PINOUT_DEF ?= $(FLOW_DIR)/final.def
pinout:
	@test -f $(PINOUT_DEF) || { echo "pinout: no $(PINOUT_DEF)"; exit 1; }
	$(PYTHON) scripts/reports/pinout.py --def $(PINOUT_DEF) --lef $(REPORTS_PLATFORM)/lef/sg13g2_io.lef \
	    --lef $(REPORTS_PLATFORM)/lef/bondpad_70x70.lef -o doc/pinout.rst

# Hand-off views
# Each view is read as its user reads it: the GDS by KLayout, the abstract and
# the timing models by OpenROAD, and the netlist with each corner's SPEF and
# each mode's constraints by OpenSTA, one session for each pair. An error, a
# failed check or any warning in a log fails the target. The views are not
# rebuilt here (make handoff).
CHECK_VIEWS_LOGS = $(HANDOFF_DIR)/check-views
CHECK_VIEWS_GDS = $(FLOW_DIR)/final.gds
check_views_log = ! grep -v "^check-views" $(1) | grep -E -i "warning|error" || { echo "check-views: FAIL, warnings or errors in $(1)"; exit 1; }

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
	CHECK_HANDOFF=$(HANDOFF_DIR) CHECK_VIEW=abstract CHECK_CORNERS="$(HANDOFF_CORNERS)" \
	    CHECK_DIE_WIDTH=$(DIE_WIDTH) CHECK_DIE_HEIGHT=$(DIE_HEIGHT) \
	    openroad -threads $(THREADS) -no_splash -exit scripts/reports/check_views.tcl > $(CHECK_VIEWS_LOGS)/abstract.log 2>&1 \
	    || { tail -20 $(CHECK_VIEWS_LOGS)/abstract.log; exit 1; }
	@$(call check_views_log,$(CHECK_VIEWS_LOGS)/abstract.log)
	@grep "^check-views" $(CHECK_VIEWS_LOGS)/abstract.log
	@for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	    log=$(CHECK_VIEWS_LOGS)/$$corner.$$mode.log; \
	    CHECK_HANDOFF=$(HANDOFF_DIR) CHECK_VIEW=corner CHECK_CORNER=$$corner CHECK_MODE=$$mode \
	        sta -threads $(THREADS) -no_splash -exit scripts/reports/check_views.tcl > $$log 2>&1 \
	        || { tail -20 $$log; echo "check-views: FAIL, $$corner $$mode"; exit 1; }; \
	    $(call check_views_log,$$log); \
	    grep "^check-views" $$log; \
	done; done
	@echo "check-views: PASS"
