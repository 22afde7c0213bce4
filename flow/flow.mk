# Layout stages from the synthesized netlist to the placed, scan-stitched database

FLOW_DIR ?= build/flow
FLOW_NETLIST ?= $(SYNTH_DIR)/dsr_chip.v
FLOW_SDC := constraints/dsr_chip.common.sdc constraints/dsr_chip.func.sdc
FLOW_STAGES := floorplan scan power trunk gplace stitch place
export FLOW_BUILD = $(FLOW_DIR)
export FLOW_NETLIST

# Each stage's stamp changes only with the contents of its script, the shared
# setup, the previous stage's database and the tool version, so a stage is
# rerun only when one of them really changed.
flow_inputs.floorplan := $(FLOW_NETLIST)
flow_inputs.scan := $(FLOW_DIR)/floorplan.odb
flow_inputs.power := $(FLOW_DIR)/scan.odb
flow_inputs.trunk := $(FLOW_DIR)/power.odb
flow_inputs.gplace := $(FLOW_DIR)/trunk.odb $(FLOW_SDC)
flow_inputs.stitch := $(FLOW_DIR)/gplace.odb
flow_inputs.place := $(FLOW_DIR)/stitch.odb $(FLOW_SDC)

define flow_stage
$(FLOW_DIR)/$(1).stamp: $(flow_inputs.$(1)) FORCE
	@mkdir -p $(FLOW_DIR)
	@$(PYTHON) scripts/stamp.py $$@ --text "$$$$($(firstword $(PNR)) --version)" \
	    flow/setup.tcl flow/$(1).tcl $(flow_inputs.$(1))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).stamp
	$(PNR) flow/$(1).tcl > $(FLOW_DIR)/$(1).log 2>&1 || { tail -40 $(FLOW_DIR)/$(1).log; exit 1; }

.PHONY: $(1)
$(1): $(FLOW_DIR)/$(1).odb
endef
$(foreach stage,$(FLOW_STAGES),$(eval $(call flow_stage,$(stage))))

# placed netlist and DEF for equivalence and sign-off
$(FLOW_DIR)/place.v $(FLOW_DIR)/place.def: $(FLOW_DIR)/place.odb

# CI runs the flow through global placement and holds it to its checks.
.PHONY: ci-flow floorplan-check floorplan-check-ci
ci-flow: $(FLOW_DIR)/gplace.odb
	$(PNR) flow/ci_checks.tcl > $(FLOW_DIR)/ci_checks.log 2>&1 || { grep -v "^read" $(FLOW_DIR)/ci_checks.log | tail -40; exit 1; }
	@grep "^ci:" $(FLOW_DIR)/ci_checks.log

# floorplan and scan targets on the placed, stitched design
floorplan-check floorplan-check-ci: $(FLOW_DIR)/place.def
	$(PYTHON) scripts/check_floorplan.py $(FLOW_DIR)/place.def

# Picture of the placed design. The viewer leaves out cells smaller than a
# few pixels, so the die is drawn at 1.2 um a pixel and then scaled down.
doc/layout.png: $(FLOW_DIR)/place.def flow/picture.tcl
	PICTURE_DEF=$(FLOW_DIR)/place.def PICTURE_PNG=$(FLOW_DIR)/layout_full.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	convert $(FLOW_DIR)/layout_full.png -resize 1400x -colors 64 $@
