# Layout stages from the synthesized netlist to the routed database and its GDS

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= $(SYNTH_DIR)/dsr_chip.v
FLOW_SDC := constraints/dsr_chip.common.sdc constraints/dsr_chip.grade.sdc constraints/dsr_chip.func.sdc
TEST_SDC := constraints/dsr_chip.common.sdc constraints/dsr_chip.grade.sdc constraints/dsr_chip.shift.sdc constraints/dsr_chip.capture.sdc
# Every stage reads its mode as sign-off does, with the pad loads last.
STAGE_SDC := $(FLOW_SDC) constraints/dsr_chip.pads.sdc
STAGE_TEST_SDC := $(TEST_SDC) constraints/dsr_chip.pads.sdc
FLOW_STAGES := floorplan scan power trunk gplace stitch place cts miso repair route balance hold_shift hold_capture route_repair antenna final
export FLOW_BUILD = $(FLOW_DIR)
export FLOW_NETLIST

# Each stage's stamp changes only with the contents of its script, the shared
# setup, the previous stage's database and the tool version, so a stage is
# rerun only when one of them really changed.
flow_inputs.floorplan := $(FLOW_NETLIST)
flow_inputs.scan := $(FLOW_DIR)/floorplan.odb
flow_inputs.power := $(FLOW_DIR)/scan.odb
flow_inputs.trunk := $(FLOW_DIR)/power.odb
flow_inputs.gplace := $(FLOW_DIR)/trunk.odb $(STAGE_SDC)
flow_inputs.stitch := $(FLOW_DIR)/gplace.odb
flow_inputs.place := $(FLOW_DIR)/stitch.odb $(STAGE_SDC)
flow_inputs.cts := $(FLOW_DIR)/place.odb $(STAGE_SDC)
flow_inputs.miso := $(FLOW_DIR)/cts.odb $(STAGE_SDC)
flow_inputs.repair := $(FLOW_DIR)/miso.odb $(STAGE_SDC)
flow_inputs.route := $(FLOW_DIR)/repair.odb $(STAGE_SDC)
flow_inputs.balance := $(FLOW_DIR)/route.odb $(STAGE_SDC)
flow_inputs.hold_shift := $(FLOW_DIR)/balance.odb flow/test_hold.tcl $(STAGE_TEST_SDC)
flow_inputs.hold_capture := $(FLOW_DIR)/hold_shift.odb flow/test_hold.tcl $(STAGE_TEST_SDC)
flow_inputs.route_repair := $(FLOW_DIR)/hold_capture.odb $(STAGE_SDC)
flow_inputs.antenna := $(FLOW_DIR)/route_repair.odb $(STAGE_SDC)
flow_inputs.final := $(FLOW_DIR)/antenna.odb $(STAGE_SDC)

define flow_stage
$(FLOW_DIR)/$(1).stamp: $(flow_inputs.$(1)) FORCE
	@mkdir -p $(FLOW_DIR)
	@$(PYTHON) scripts/stamp.py $$@ --text "$$$$($(firstword $(PNR)) --version) grade $(GRADE)" \
	    flow/setup.tcl flow/$(1).tcl $(flow_inputs.$(1))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }

.PHONY: $(1)
$(1): $(FLOW_DIR)/$(1).odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# placed netlist and DEF for equivalence and sign-off
# The stage writes them beside its database. The recipe makes make read their
# dates again, so that the GDS and the checks follow a new layout.
$(FLOW_DIR)/place.v $(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }
$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb
	@test -s $@ || { echo "$@ was not written"; exit 1; }

# Sign-off reads a routed DEF with the kit's cell and SRAM views alone, which
# lack the pads and bond pads, so it gets an OpenROAD database of the routed
# DEF read with those views too.
$(FLOW_DIR)/final.signoff.odb: $(FLOW_DIR)/final.def flow/export.tcl
	EXPORT_DEF=$< EXPORT_ODB=$@ openroad -exit -no_splash flow/export.tcl > $(FLOW_DIR)/export.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/export.log; exit 1; }

# Worst slack of every mode and corner on a routed database, each in a
# session of its own with sign-off's files (make timing-modes)
TIMING_STAGE ?= final
TIMING_MODES := func shift capture bist
TIMING_CORNERS := slow fast
TIMING_DIR := $(FLOW_DIR)/timing/$(TIMING_STAGE)
TIMING_SDC := $(sort $(STAGE_SDC) $(STAGE_TEST_SDC) constraints/dsr_chip.bist.sdc)
TIMING_REPORTS := $(foreach mode,$(TIMING_MODES),$(foreach corner,$(TIMING_CORNERS),$(TIMING_DIR)/$(mode)_$(corner).txt))

$(TIMING_DIR)/%.txt: $(FLOW_DIR)/$(TIMING_STAGE).odb flow/timing_modes.tcl flow/setup.tcl $(TIMING_SDC)
	@mkdir -p $(TIMING_DIR)
	TIMING_STAGE=$(TIMING_STAGE) TIMING_MODE=$(firstword $(subst _, ,$*)) TIMING_CORNER=$(lastword $(subst _, ,$*)) \
	    $(PNR) flow/timing_modes.tcl > $(TIMING_DIR)/$*.log 2>&1 || { tail -20 $(TIMING_DIR)/$*.log; exit 1; }

.PHONY: timing-modes
timing-modes: $(TIMING_REPORTS)
	@cat $^ | tee $(TIMING_DIR)/summary.txt

# CI runs the flow through global placement and holds it to its checks.
.PHONY: ci-flow floorplan-check floorplan-check-ci
ci-flow: $(FLOW_DIR)/gplace.odb
	$(PNR) flow/ci_checks.tcl > $(FLOW_DIR)/ci_checks.log 2>&1 || { grep -v "^read" $(FLOW_DIR)/ci_checks.log | tail -40; exit 1; }
	@grep "^ci:" $(FLOW_DIR)/ci_checks.log

# floorplan and scan targets on the placed, stitched design
floorplan-check floorplan-check-ci: $(FLOW_DIR)/place.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/place.def

# Picture of the routed design. The viewer leaves out cells smaller than a
# few pixels, so the die is drawn at 1.2 um a pixel and then scaled down.
doc/layout.png: $(FLOW_DIR)/final.def flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$(FLOW_DIR)/layout_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	convert $(FLOW_DIR)/layout_full.png -resize 1400x -colors 64 $@

# GDS: the routed DEF with the kit's cell, pad and SRAM layouts, the seal
# ring in the top cell, then metal fill inside the ring. The kit's seal ring
# script draws its width argument upright, so it is given the die's height as
# width and the die's width as height. The kit's own fill, which runs flat, had
# not finished the metal layers after half an hour on this die, so the fill
# is our own, in tiles on several threads.
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
GDS_SRAMS := 1024x64 512x64 512x16
GDS_LEFS := $(addprefix $(KIT_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
            $(foreach macro,$(GDS_SRAMS),$(KIT_SRAM)/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef)
GDS_CELLS := $(addprefix $(KIT_PLATFORM)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds) \
             $(foreach macro,$(GDS_SRAMS),$(KIT_SRAM)/gds/RM_IHPSG13_1P_$(macro)_c2_bm_bist.gds)
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
DIE_WIDTH := 5527.2
DIE_HEIGHT := 2218.86

# Every GDS time stamp is the time of the release 1.0 commit (77d5528), so
# that the same layout always streams to the same bytes. A commit's own time
# would change the GDS with every commit, documents alone included, and
# builds from an export without git would need a fallback anyway.
GDS_EPOCH ?= 1797848785

# $(call gds_seal,FOLDER), $(call gds_merge,DEF,FOLDER,EPOCH), $(call gds_fill,FOLDER,GDS,THREADS,EPOCH)
gds_seal = mkdir -p $(1)/gds && $(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_HEIGHT) -rd height=$(DIE_WIDTH) \
    -rd output=$(1)/gds/sealring.gds > $(1)/gds.log 2>&1
gds_merge = $(PYTHON_EXE) scripts/merge_gds.py $(1) $(2)/gds/sealed.gds --epoch $(3) --lyt $(KIT_PLATFORM)/sg13g2.lyt \
    --map $(KIT_PLATFORM)/sg13g2.map $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) \
    --seal $(2)/gds/sealring.gds --allow-empty 'RM_IHPSG13_1P_BITKIT_' >> $(2)/gds.log 2>&1 \
    || { tail -5 $(2)/gds.log; exit 1; }
gds_fill = $(PYTHON_EXE) scripts/fill_gds.py $(1)/gds/sealed.gds $(2) --epoch $(4) --threads $(3) >> $(1)/gds.log 2>&1 \
    || { tail -5 $(1)/gds.log; exit 1; }
GDS_SCRIPTS := scripts/merge_gds.py scripts/fill_gds.py scripts/gds_dates.py

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.def $(GDS_SCRIPTS)
	$(call gds_seal,$(FLOW_DIR))
	$(call gds_merge,$<,$(FLOW_DIR),$(GDS_EPOCH))
	$(call gds_fill,$(FLOW_DIR),$@,$(THREADS),$(GDS_EPOCH))

.PHONY: gds
gds: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.signoff.odb

# checksums of the released layout
$(FLOW_DIR)/checksums.txt: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def
	cd $(FLOW_DIR) && sha256sum final.gds final.def > checksums.txt.new && mv checksums.txt.new checksums.txt
	@cat $@

.PHONY: checksums
checksums: $(FLOW_DIR)/checksums.txt

# The GDS is written again in a scratch folder from the same DEF, on another
# number of threads, and must have the same bytes. The merged GDS is compared
# first, so that a difference there fails before the long fill.
GDS_REPEAT_DIR ?= $(FLOW_DIR)/repeat
GDS_REPEAT_DEF ?= $(FLOW_DIR)/final.def
GDS_REPEAT_EPOCH ?= $(GDS_EPOCH)
GDS_REPEAT_THREADS ?= $(if $(filter 1,$(THREADS)),2,$(shell echo $$(($(THREADS) - 1))))
gds_same = a=$$(sha256sum < $(1) | cut -d' ' -f1) && b=$$(sha256sum < $(2) | cut -d' ' -f1) \
    && echo "$(1) $$a" && echo "$(2) $$b" && test -n "$$a" && test "$$a" = "$$b"

.PHONY: check-gds-repeat check-gds-repeat-bad
check-gds-repeat: $(FLOW_DIR)/final.gds $(GDS_REPEAT_DEF)
	rm -rf $(GDS_REPEAT_DIR)
	$(call gds_seal,$(GDS_REPEAT_DIR))
	$(call gds_merge,$(GDS_REPEAT_DEF),$(GDS_REPEAT_DIR),$(GDS_REPEAT_EPOCH))
	@$(call gds_same,$(FLOW_DIR)/gds/sealed.gds,$(GDS_REPEAT_DIR)/gds/sealed.gds) \
	    || { echo "FAIL gds-repeat: the merged GDS differs"; exit 1; }
	$(call gds_fill,$(GDS_REPEAT_DIR),$(GDS_REPEAT_DIR)/final.gds,$(GDS_REPEAT_THREADS),$(GDS_REPEAT_EPOCH))
	@$(call gds_same,$(FLOW_DIR)/final.gds,$(GDS_REPEAT_DIR)/final.gds) \
	    || { echo "FAIL gds-repeat: the GDS differs"; exit 1; }
	@echo "PASS gds-repeat: the GDS written again on $(GDS_REPEAT_THREADS) threads has the same bytes"

# The check must fail once with the time of the run in place of the fixed
# one, and once on a DEF with one routed shape moved by 10 nm.
GDS_BAD_DIR := $(FLOW_DIR)/repeat-bad
GDS_BAD_KEEP := -o $(FLOW_DIR)/final.gds -o $(FLOW_DIR)/final.def
check-gds-repeat-bad: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def
	@mkdir -p $(GDS_BAD_DIR)
	@if $(MAKE) --no-print-directory $(GDS_BAD_KEEP) check-gds-repeat GDS_REPEAT_DIR=$(GDS_BAD_DIR)/time \
	        GDS_REPEAT_EPOCH=$$(date +%s) > $(GDS_BAD_DIR)/time.log 2>&1; then \
	    echo "FAIL gds-repeat-bad: the check passed with the time of the run"; exit 1; fi
	@grep "^FAIL gds-repeat: the merged GDS differs" $(GDS_BAD_DIR)/time.log
	perl -pe 'if (!$$moved && s/(\+ ROUTED Metal\d \( )(\d+)/$$1 . ($$2 + 10)/e) { $$moved = 1 }' \
	    $(FLOW_DIR)/final.def > $(GDS_BAD_DIR)/moved.def
	@diff $(FLOW_DIR)/final.def $(GDS_BAD_DIR)/moved.def | grep -c "^>" | grep -qx 1
	@if $(MAKE) --no-print-directory $(GDS_BAD_KEEP) check-gds-repeat GDS_REPEAT_DIR=$(GDS_BAD_DIR)/def \
	        GDS_REPEAT_DEF=$(GDS_BAD_DIR)/moved.def > $(GDS_BAD_DIR)/def.log 2>&1; then \
	    echo "FAIL gds-repeat-bad: the check passed on a moved shape"; exit 1; fi
	@grep "^FAIL gds-repeat: the merged GDS differs" $(GDS_BAD_DIR)/def.log
	@echo "PASS gds-repeat-bad: the check failed on both bad inputs"

# Hand-off views: abstract, netlist, each mode's constraints as read on the
# routed chip at each speed grade, and parasitics and a timing model for each
# sign-off corner. The views of the 100 MHz grade are named dsr_chip and those
# of another grade dsr_chip_GRADE, after the sign-off levels. The parasitics
# do not depend on the grade, so one SPEF of each corner serves both.
HANDOFF_DIR := $(FLOW_DIR)/handoff
HANDOFF_MODES := func shift capture bist
HANDOFF_CORNERS := slow typical fast
HANDOFF_GRADES := 100 110
handoff_name = $(if $(filter 100,$(1)),dsr_chip,dsr_chip_$(1))
HANDOFF_SDC = $(foreach grade,$(HANDOFF_GRADES),$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(call handoff_name,$(grade)).$(mode).sdc))
HANDOFF_MODELS = $(foreach grade,$(HANDOFF_GRADES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(call handoff_name,$(grade))_$(corner).lib))
HANDOFF_VIEWS = $(HANDOFF_DIR)/dsr_chip.lef $(HANDOFF_DIR)/dsr_chip.v $(HANDOFF_SDC) $(HANDOFF_MODELS) \
                $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dsr_chip_$(corner).spef)

$(HANDOFF_DIR)/dsr_chip.lef $(HANDOFF_DIR)/dsr_chip.v &: $(FLOW_DIR)/final.odb flow/handoff.tcl
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=abstract $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/abstract.log 2>&1 || { tail -20 $(HANDOFF_DIR)/abstract.log; exit 1; }

# $(call handoff_mode,MODE,GRADE)
handoff_mode = HANDOFF_VIEW=mode HANDOFF_MODE=$(1) DSR_GRADE=$(2) HANDOFF_SDC=$@ $(PNR) flow/handoff.tcl \
    > $(@:.sdc=_sdc.log) 2>&1 || { tail -20 $(@:.sdc=_sdc.log); exit 1; }

$(HANDOFF_DIR)/dsr_chip.%.sdc: $(FLOW_DIR)/final.odb flow/handoff.tcl $(FLOW_SDC) $(TEST_SDC)
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_mode,$*,100)

$(HANDOFF_DIR)/dsr_chip_110.%.sdc: $(FLOW_DIR)/final.odb flow/handoff.tcl $(FLOW_SDC) $(TEST_SDC)
	@mkdir -p $(HANDOFF_DIR)
	$(call handoff_mode,$*,110)

$(HANDOFF_DIR)/dsr_chip_%.lib $(HANDOFF_DIR)/dsr_chip_%.spef: $(FLOW_DIR)/final.odb flow/handoff.tcl $(FLOW_SDC)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=corner HANDOFF_CORNER=$* DSR_GRADE=100 HANDOFF_LIB=$(HANDOFF_DIR)/dsr_chip_$*.lib \
	    HANDOFF_SPEF=$(HANDOFF_DIR)/dsr_chip_$*.spef $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/$*.log; exit 1; }

# The 110 MHz timing models differ from the 100 MHz ones in the minimum
# period of vin_clk, which holds the grade's setup uncertainty.
$(HANDOFF_DIR)/dsr_chip_110_%.lib: $(FLOW_DIR)/final.odb flow/handoff.tcl $(FLOW_SDC)
	@mkdir -p $(HANDOFF_DIR)
	HANDOFF_VIEW=corner HANDOFF_CORNER=$* DSR_GRADE=110 HANDOFF_LIB=$@ $(PNR) flow/handoff.tcl > $(HANDOFF_DIR)/110_$*.log 2>&1 \
	    || { tail -20 $(HANDOFF_DIR)/110_$*.log; exit 1; }

.PHONY: handoff
handoff: $(FLOW_DIR)/final.gds $(HANDOFF_VIEWS) $(HANDOFF_DIR)/spare_groups.rst

# Pad loads
# The metal of each pad and bond pad on its port net, as the hand-off SPEF
# counts it, for the constraints of sign-off and of the ECO stage. The check
# reads every corner's SPEF and fails when the committed file differs.
PAD_LOADS := constraints/dsr_chip.pads.sdc
.PHONY: pad-loads check-pad-loads check-pad-loads-bad
pad-loads: $(HANDOFF_DIR)/dsr_chip_slow.spef
	$(PYTHON) scripts/pad_loads.py $< --common constraints/dsr_chip.common.sdc -o $(PAD_LOADS)

check-pad-loads: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/dsr_chip_$(corner).spef)
	@for spef in $^; do \
	    $(PYTHON) scripts/pad_loads.py $$spef --common constraints/dsr_chip.common.sdc -o $(PAD_LOADS) --check || exit 1; \
	done

# Seen to fail: the committed loads against a SPEF with the metal of spi_sclk doubled
check-pad-loads-bad: $(HANDOFF_DIR)/dsr_chip_slow.spef
	@mkdir -p build/bad
	awk 'NR == FNR {if (NF == 2 && $$2 == "spi_sclk") id = $$1; next} $$1 == "*D_NET" && $$2 == id {$$3 = $$3 * 2} {print}' $< $< \
	    > build/bad/pad_loads.spef
	! $(PYTHON) scripts/pad_loads.py build/bad/pad_loads.spef --common constraints/dsr_chip.common.sdc -o $(PAD_LOADS) --check

# PCLK trunk arrivals of one stage on its estimate or extraction
# (make trunk-estimate TRUNK_STAGE=cts)
TRUNK_STAGE ?= final
.PHONY: trunk-estimate
trunk-estimate: $(FLOW_DIR)/$(TRUNK_STAGE).odb
	TRUNK_STAGE=$(TRUNK_STAGE) $(PNR) flow/trunk_estimate.tcl > $(FLOW_DIR)/trunk_estimate_$(TRUNK_STAGE).log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/trunk_estimate_$(TRUNK_STAGE).log; exit 1; }
	@cat $(FLOW_DIR)/reports/trunk_estimate_$(TRUNK_STAGE).txt
