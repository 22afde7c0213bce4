# Checks of the routed layout that sign-off does not make, on a snapshot of the flow's results

CHECKS_DIR ?= build/checks
CHECKS_SNAPSHOT := $(CHECKS_DIR)/snapshot
CHECKS_THREADS ?= 3
CHECKS_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
CHECKS_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
CHECKS_SRAMS := 1024x64 512x64 512x16
CHECKS_LEFS := $(addprefix $(CHECKS_PLATFORM)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
               $(foreach macro,$(CHECKS_SRAMS),$(CHECKS_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(macro)_c2_bm_bist.lef)
CHECKS_SRAM_MODELS := $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(foreach macro,$(CHECKS_SRAMS),$(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v)
CHECKS_KIT_CELLS := $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                    $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v

.PHONY: checks checks-snapshot checks-bad check-scan check-reset check-clocks check-utilization check-ir check-bist check-antenna \
        check-timed check-timed-bad

checks: checks-snapshot check-antenna check-utilization check-scan check-reset check-bist check-clocks check-ir check-timed

# Snapshot
# The flow may be rerun while the checks read its results, so they read
# copies. The copy is only a recipe, never a rule on the flow's files, so that
# a check never starts the flow. A copy keeps the time of its source, and only
# a changed file is copied again.
CHECKS_SOURCES := $(FLOW_DIR)/final.def:final.def $(FLOW_DIR)/final.v:final.v $(FLOW_DIR)/final.gds:final.gds
checks-snapshot:
	@mkdir -p $(CHECKS_SNAPSHOT)
	@for pair in $(CHECKS_SOURCES); do \
	    source=$${pair%%:*}; copy=$(CHECKS_SNAPSHOT)/$${pair##*:}; \
	    test -f $$source || { echo "checks: no $$source"; exit 1; }; \
	    cmp -s $$source $$copy || { cp -p $$source $$copy && echo "checks: copied $$source"; }; \
	done

$(CHECKS_SNAPSHOT)/final.def $(CHECKS_SNAPSHOT)/final.v $(CHECKS_SNAPSHOT)/final.gds: ;

# Simulation views
# Physical cells leave the netlist, and the cells get zero-delay models
# written from their Liberty functions.
$(CHECKS_DIR)/sim/logic.v: $(CHECKS_SNAPSHOT)/final.v scripts/checks/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) -c "import sys; sys.path.insert(0, 'scripts/checks'); import netlist; \
	    print('physical cells left out:', netlist.strip_physical('$<', '$@'))"

$(CHECKS_DIR)/sim/cells.v: $(CHECKS_DIR)/sim/logic.v scripts/checks/cell_models.py
	$(PYTHON) scripts/checks/cell_models.py $(CHECKS_PLATFORM)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    $(CHECKS_PLATFORM)/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib --cells $< -o $@

CHECKS_MODELS = $(CHECKS_DIR)/sim/cells.v $(CHECKS_SRAM_MODELS)

# 1. Scan shift and capture through every chain
SCAN_NETLIST ?= $(CHECKS_DIR)/sim/logic.v
SCAN_OUT ?= $(CHECKS_DIR)/scan
check-scan: checks-snapshot $(SCAN_NETLIST) $(CHECKS_DIR)/sim/cells.v
	@mkdir -p $(SCAN_OUT)
	$(PYTHON) scripts/checks/scan_shift.py prepare --netlist $(SCAN_NETLIST) --out $(SCAN_OUT) $(if $(SCAN_BIST_FIRST),--bist-first) \
	    > $(SCAN_OUT)/chains.log
	printf '%s\n' $(CHECKS_MODELS) $(SCAN_NETLIST) $(SCAN_OUT)/tb_scan.sv > $(SCAN_OUT)/files.f
	-$(call checks_simulate,$(SCAN_OUT)/files.f,$(SCAN_OUT)/sim.log)
	$(PYTHON) scripts/checks/scan_shift.py judge $(SCAN_OUT)/sim.log --netlist $(SCAN_NETLIST)

# 2. Control outputs after reset, from X, with the kit's cell models
RESET_NETLIST ?= $(CHECKS_DIR)/sim/logic.v
RESET_OUT ?= $(CHECKS_DIR)/reset
check-reset: checks-snapshot $(RESET_NETLIST)
	@mkdir -p $(RESET_OUT)
	$(PYTHON) scripts/checks/reset_x.py prepare --out $(RESET_OUT)
	printf '%s\n' $(CHECKS_KIT_CELLS) $(CHECKS_SRAM_MODELS) $(RESET_NETLIST) $(RESET_OUT)/tb_reset.sv > $(RESET_OUT)/files.f
	-$(call checks_simulate_kit,$(RESET_OUT)/files.f,$(RESET_OUT)/sim.log)
	$(PYTHON) scripts/checks/reset_x.py judge $(RESET_OUT)/sim.log

# 3. Clock insertion, group balance and shift stagger at three corners
CLOCKS_OUT := $(CHECKS_DIR)/clocks
$(CLOCKS_OUT)/final.spef: $(CHECKS_SNAPSHOT)/final.def scripts/checks/extract.tcl
	@mkdir -p $(@D)
	CHECKS_DEF=$(CHECKS_SNAPSHOT)/final.def CHECKS_SPEF=$@ openroad -threads $(CHECKS_THREADS) -no_splash -exit scripts/checks/extract.tcl \
	    > $(CLOCKS_OUT)/extract.log 2>&1 || { tail -20 $(CLOCKS_OUT)/extract.log; exit 1; }

$(CLOCKS_OUT)/netlist.v: $(CHECKS_SNAPSHOT)/final.v scripts/checks/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) -c "import sys; sys.path.insert(0, 'scripts/checks'); import netlist; \
	    netlist.strip_physical('$<', '$@', keep='sg13g2_antennanp')"

CLOCKS_SESSIONS := $(foreach corner,slow typ fast,$(foreach mode,func shift,$(CLOCKS_OUT)/$(corner)_$(mode).log))
$(CLOCKS_SESSIONS): $(CLOCKS_OUT)/%.log: $(CLOCKS_OUT)/final.spef $(CLOCKS_OUT)/netlist.v FORCE
	-CHECKS_ROOT=$(CURDIR) CHECKS_CORNER=$(firstword $(subst _, ,$*)) CHECKS_MODE=$(lastword $(subst _, ,$*)) \
	    CHECKS_NETLIST=$(CLOCKS_OUT)/netlist.v CHECKS_SPEF=$(CLOCKS_OUT)/final.spef \
	    sta -no_splash -exit scripts/checks/clock_tree.tcl > $@ 2>&1

check-clocks: checks-snapshot
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(CHECKS_THREADS) $(CLOCKS_SESSIONS)
	$(PYTHON) scripts/checks/clock_tree.py $(CLOCKS_OUT)

# 4. Core utilization of the routed DEF
UTILIZATION_DEF ?= $(CHECKS_SNAPSHOT)/final.def
check-utilization: checks-snapshot $(UTILIZATION_DEF)
	$(PYTHON) scripts/checks/utilization.py $(UTILIZATION_DEF) $(addprefix --lef ,$(CHECKS_LEFS))

# 5. Static IR drop of the shift load
IR_DEF ?= $(CHECKS_SNAPSHOT)/final.def
IR_OUT ?= $(CHECKS_DIR)/ir
check-ir: checks-snapshot $(IR_DEF) $(CLOCKS_OUT)/final.spef $(CHECKS_DIR)/sim/logic.v $(CHECKS_DIR)/sim/cells.v
	@mkdir -p $(IR_OUT)
	$(PYTHON) scripts/checks/shift_activity.py --out $(IR_OUT)
	printf '%s\n' $(CHECKS_MODELS) $(CHECKS_DIR)/sim/logic.v $(IR_OUT)/tb_activity.sv > $(IR_OUT)/files.f
	$(call checks_simulate,$(IR_OUT)/files.f,$(IR_OUT)/sim.log) || { tail -20 $(IR_OUT)/sim.log; exit 1; }
	-CHECKS_ROOT=$(CURDIR) CHECKS_DEF=$(IR_DEF) CHECKS_SPEF=$(CLOCKS_OUT)/final.spef CHECKS_VCD=$(IR_OUT)/shift.vcd \
	    CHECKS_OUT=$(IR_OUT) openroad -threads $(CHECKS_THREADS) -no_splash -exit scripts/checks/ir_shift.tcl \
	    > $(IR_OUT)/ir.log 2>&1
	$(PYTHON) scripts/checks/ir_shift.py $(IR_OUT)/ir.log

# 6. March BIST over the SPI
BIST_OUT ?= $(CHECKS_DIR)/bist
BIST_STUCK ?=
BIST_SRAM_MODELS = $(if $(BIST_STUCK),$(filter-out %512x16_c2_bm_bist.v,$(CHECKS_SRAM_MODELS)) $(BIST_OUT)/stuck_macro.v,$(CHECKS_SRAM_MODELS))
check-bist: checks-snapshot $(CHECKS_DIR)/sim/logic.v $(CHECKS_DIR)/sim/cells.v
	@mkdir -p $(BIST_OUT)
	$(PYTHON) scripts/checks/bist_run.py prepare --out $(BIST_OUT) $(if $(BIST_STUCK),--stuck $(BIST_STUCK) \
	    --stuck-model $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v)
	printf '%s\n' $(CHECKS_DIR)/sim/cells.v $(BIST_SRAM_MODELS) $(CHECKS_DIR)/sim/logic.v $(BIST_OUT)/tb_bist.sv > $(BIST_OUT)/files.f
	-$(call checks_simulate,$(BIST_OUT)/files.f,$(BIST_OUT)/sim.log)
	$(PYTHON) scripts/checks/bist_run.py judge $(BIST_OUT)/sim.log

# 8. Scan shift and capture and the BIST with the routed delays
# SDF of each corner in each mode's constraints, one session each. The
# simulations read a copy of the kit's models whose scan flops check D only
# while SCE is low, and a copy of the SDF in which the macros' checks carry no
# condition. Each run is judged against the zero-delay run of its test, and a
# run that is not done within TIMED_LIMIT seconds fails.
SDF_DIR := $(CHECKS_DIR)/sdf
SDF_SESSIONS := $(foreach corner,slow fast,$(foreach mode,shift capture bist,$(SDF_DIR)/$(corner)_$(mode).sdf))
$(SDF_SESSIONS): $(SDF_DIR)/%.sdf: $(CLOCKS_OUT)/final.spef $(CLOCKS_OUT)/netlist.v scripts/checks/write_sdf.tcl \
                                   $(wildcard constraints/dsr_chip.*.sdc)
	@mkdir -p $(@D)
	rm -f $@ $@.part
	CHECKS_ROOT=$(CURDIR) CHECKS_CORNER=$(firstword $(subst _, ,$*)) CHECKS_MODE=$(lastword $(subst _, ,$*)) \
	    CHECKS_NETLIST=$(CLOCKS_OUT)/netlist.v CHECKS_SPEF=$(CLOCKS_OUT)/final.spef CHECKS_SDF=$@.part \
	    sta -no_splash -threads 1 -exit scripts/checks/write_sdf.tcl > $(SDF_DIR)/$*.log 2>&1; \
	    grep -q "^SDF .* written" $(SDF_DIR)/$*.log && test -s $@.part || { tail -20 $(SDF_DIR)/$*.log; exit 1; }
	mv $@.part $@

TIMED_OUT ?= $(CHECKS_DIR)/timed
TIMED_CORNERS ?= slow fast
TIMED_TESTS ?= scan bist
# an SDF that replaces the corner's own in the scan runs, for the bad case
TIMED_SCAN_SDF ?=
TIMED_LIMIT ?= 1200
TIMED_NETLIST := $(CLOCKS_OUT)/netlist.v
TIMED_MODELS = $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(TIMED_OUT)/cells.v \
               $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v $(CHECKS_SRAM_MODELS)
TIMED_RUNS = $(foreach test,$(TIMED_TESTS),$(foreach corner,$(TIMED_CORNERS),$(TIMED_OUT)/$(test)_$(corner)/sim.log))

$(TIMED_OUT)/cells.v: $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v scripts/checks/timed_sim.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/checks/timed_sim.py cells $< -o $@

$(TIMED_OUT)/scan_%/sim.log: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/checks/timed_sim.py sdf $(or $(TIMED_SCAN_SDF),$(SDF_DIR)/$*_shift.sdf) -o $(@D)/chip.sdf
	$(PYTHON) scripts/checks/scan_shift.py prepare --netlist $(TIMED_NETLIST) --out $(@D) --sdf $(@D)/chip.sdf > $(@D)/chains.log
	printf '%s\n' $(TIMED_MODELS) $(TIMED_NETLIST) $(@D)/tb_scan.sv > $(@D)/files.f
	-start=$$(date +%s); timeout $(TIMED_LIMIT) $(call checks_simulate_timed,$(@D)/files.f,$@,$*); \
	    echo "TIMED wall $$(( $$(date +%s) - start )) s" >> $@

$(TIMED_OUT)/bist_%/sim.log: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/checks/timed_sim.py sdf $(SDF_DIR)/$*_bist.sdf -o $(@D)/chip.sdf
	$(PYTHON) scripts/checks/bist_run.py prepare --out $(@D) --sdf $(@D)/chip.sdf
	printf '%s\n' $(TIMED_MODELS) $(TIMED_NETLIST) $(@D)/tb_bist.sv > $(@D)/files.f
	-start=$$(date +%s); timeout $(TIMED_LIMIT) $(call checks_simulate_timed,$(@D)/files.f,$@,$*); \
	    echo "TIMED wall $$(( $$(date +%s) - start )) s" >> $@

check-timed: checks-snapshot $(addprefix check-,$(TIMED_TESTS)) $(TIMED_OUT)/cells.v $(CLOCKS_OUT)/final.spef $(CLOCKS_OUT)/netlist.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(CHECKS_THREADS) $(SDF_SESSIONS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(CHECKS_THREADS) $(TIMED_RUNS)
	status=0; \
	for corner in $(TIMED_CORNERS); do \
	    $(if $(filter scan,$(TIMED_TESTS)),$(PYTHON) scripts/checks/timed_sim.py judge-scan $(TIMED_OUT)/scan_$$corner/sim.log \
	        --reference $(SCAN_OUT)/sim.log --mask $(SCAN_OUT)/unknown.txt --corner $$corner \
	        --same-sdf $(SDF_DIR)/$${corner}_shift.sdf $(SDF_DIR)/$${corner}_capture.sdf $(CHECKS_SIM_FINDINGS) || status=1;) \
	    $(if $(filter bist,$(TIMED_TESTS)),$(PYTHON) scripts/checks/timed_sim.py judge-bist $(TIMED_OUT)/bist_$$corner/sim.log \
	        --reference $(BIST_OUT)/sim.log --corner $$corner $(CHECKS_SIM_FINDINGS) || status=1;) \
	done; exit $$status

# One scan chain link of the fast SDF whose capturing flop gets its clock
# late by the amount that puts a falling SI inside its hold window. The run
# must fail, and its verdict must name a hold violation in that flop.
check-timed-bad: checks-snapshot $(CLOCKS_OUT)/netlist.v $(SDF_DIR)/fast_shift.sdf
	@mkdir -p $(CHECKS_BAD)
	$(PYTHON) tests/checks/make_bad_sdf.py write $(CLOCKS_OUT)/netlist.v $(SDF_DIR)/fast_shift.sdf $(CHECKS_BAD)/late_clock.sdf \
	    --record $(CHECKS_BAD)/late_clock.json
	set -o pipefail; ! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-timed TIMED_TESTS=scan TIMED_CORNERS=fast \
	    TIMED_SCAN_SDF=$(CHECKS_BAD)/late_clock.sdf TIMED_OUT=$(CHECKS_BAD)/timed | tee $(CHECKS_BAD)/timed.log
	$(PYTHON) tests/checks/make_bad_sdf.py confirm $(CHECKS_BAD)/late_clock.json $(CHECKS_BAD)/timed.log

# Bad inputs
# Each check runs once on an input made to fail it, and this target passes
# only when every one of them fails.
CHECKS_BAD := $(CHECKS_DIR)/bad
checks-bad: checks-snapshot $(CHECKS_DIR)/sim/logic.v $(CHECKS_DIR)/sim/cells.v $(CHECKS_SNAPSHOT)/final.def
	@mkdir -p $(CHECKS_BAD)
	$(PYTHON) tests/checks/make_bad_netlist.py no-lockup $(CHECKS_DIR)/sim/logic.v $(CHECKS_BAD)/no_lockup.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan SCAN_NETLIST=$(CHECKS_BAD)/no_lockup.v SCAN_OUT=$(CHECKS_BAD)/scan
	$(PYTHON) tests/checks/make_bad_netlist.py floating-data $(CHECKS_DIR)/sim/logic.v $(CHECKS_BAD)/floating_data.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan SCAN_NETLIST=$(CHECKS_BAD)/floating_data.v SCAN_OUT=$(CHECKS_BAD)/scan_floating
	$(PYTHON) tests/checks/make_bad_netlist.py unreset-output $(CHECKS_DIR)/sim/logic.v $(CHECKS_BAD)/unreset.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-reset RESET_NETLIST=$(CHECKS_BAD)/unreset.v RESET_OUT=$(CHECKS_BAD)/reset
	$(PYTHON) tests/checks/make_bad_def.py half-rows $(CHECKS_SNAPSHOT)/final.def $(CHECKS_BAD)/half_rows.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-utilization UTILIZATION_DEF=$(CHECKS_BAD)/half_rows.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bist BIST_OUT=$(CHECKS_BAD)/bist BIST_STUCK=cl1:5
	$(PYTHON) tests/checks/make_bad_def.py west-pad-only $(CHECKS_SNAPSHOT)/final.def $(CHECKS_BAD)/west_pad.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-ir IR_DEF=$(CHECKS_BAD)/west_pad.def IR_OUT=$(CHECKS_BAD)/ir
	$(PYTHON_EXE) tests/checks/make_bad_antenna.py $(CHECKS_PLATFORM)/gds/sg13g2_stdcell.gds $(CHECKS_PLATFORM)/gds/sg13g2_io.gds \
	    $(CHECKS_BAD)/long_wire.gds $(CHECKS_BAD)/long_wire.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-antenna ANTENNA_GDS=$(CHECKS_BAD)/long_wire.gds \
	    ANTENNA_DEF=$(CHECKS_BAD)/long_wire.def ANTENNA_OUT=$(CHECKS_BAD)/antenna ANTENNA_CORE_BOX=90,250,2000,2000
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-timed-bad
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-final-bad

# 7. Antennas with the strict form of the kit's antenna deck, written at run
# time. A net counts as protected on a layer only where a diffusion is joined
# to it at that layer or below; the ratio of each output pad's input net is
# printed, since the pads' abstract gives the router no gate area for it. The
# deck runs as one part for each layer ratio and one for the other rules,
# side by side, and the report adds the layers up. The decks get absolute
# paths, since KLayout writes a relative report path beside the layout.
ANTENNA_GDS ?= $(CHECKS_SNAPSHOT)/final.gds
ANTENNA_DEF ?= $(CHECKS_SNAPSHOT)/final.def
ANTENNA_OUT ?= $(CHECKS_DIR)/antenna
ANTENNA_JOBS ?= 5
# every gate at most 90% of its limit
ANTENNA_MARGIN ?= 0.9
ANTENNA_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
# the core box, outside which the ratio files keep the gates of zero ratio
ANTENNA_CORE_BOX ?= 360,362.88,5167.2,1855.98
ANTENNA_PARTS := tm2_ratio tv2_ratio tm1_ratio tv1_ratio m5_ratio v4_ratio rules m4_ratio v3_ratio \
                 m3_ratio v2_ratio m2_ratio v1_ratio m1_ratio
ANTENNA_RUNS = $(foreach part,$(ANTENNA_PARTS),$(ANTENNA_OUT)/$(part).log)

$(ANTENNA_OUT)/%.log: FORCE
	rm -f $(ANTENNA_OUT)/$*.lyrdb $(ANTENNA_OUT)/$*.csv
	-klayout -b -r $(ANTENNA_OUT)/decks/$*.drc -rd input=$(abspath $(ANTENNA_GDS)) -rd topcell=dsr_chip -rd threads=1 \
	    -rd report=$(abspath $(ANTENNA_OUT))/$*.lyrdb -rd ratios=$(abspath $(ANTENNA_OUT))/$*.csv \
	    -rd log=$(abspath $(ANTENNA_OUT))/$*.deck.log > $@ 2>&1

check-antenna: checks-snapshot $(ANTENNA_GDS) $(ANTENNA_DEF)
	@mkdir -p $(ANTENNA_OUT)
	$(PYTHON) scripts/checks/antenna_deck.py $(ANTENNA_KIT)/antenna.drc $(ANTENNA_OUT)/decks --core-box $(ANTENNA_CORE_BOX)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(ANTENNA_JOBS) $(ANTENNA_RUNS) \
	    ANTENNA_GDS=$(ANTENNA_GDS) ANTENNA_OUT=$(ANTENNA_OUT)
	$(PYTHON) scripts/checks/antenna_report.py $(ANTENNA_OUT) --rules-json $(ANTENNA_KIT)/sg13g2_tech_default.json \
	    --def $(ANTENNA_DEF) --lef $(CHECKS_PLATFORM)/lef/sg13g2_io.lef --margin $(ANTENNA_MARGIN) \
	    | tee $(ANTENNA_OUT)/summary.txt; exit $${PIPESTATUS[0]}

# The gates of a finished antenna run that the layout's ECO protects with a
# diode: every gate over three quarters of a limit. The list is written
# before the verdict, so a run with markers still lists them.
.PHONY: antenna-gates
antenna-gates:
	$(PYTHON) scripts/checks/antenna_report.py $(ANTENNA_OUT) --rules-json $(ANTENNA_KIT)/sg13g2_tech_default.json \
	    --def $(ANTENNA_DEF) --lef $(CHECKS_PLATFORM)/lef/sg13g2_io.lef --list flow/antenna_gates.txt
