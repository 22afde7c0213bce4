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
        check-bist-110 check-timed check-timed-bad check-grades-bad check-timed-irq-bad check-spares floorplan-check-bad \
        check-spares-bad check-scan-spares-bad check-wide-space check-wide-space-bad

checks: checks-snapshot check-antenna check-wide-space check-utilization check-spares check-scan check-reset check-bist check-bist-110 check-clocks \
        check-ir check-timed

# Speed grades
# One layout is checked at both grades. The BIST and the timing simulations
# run at each grade's PCLK period, which the testbenches take from the grade
# constraints. The other checks give the same figures at both grades: the
# zero-delay scan test pulses PCLK once, the clock check reads arrivals and
# the shift IR check runs on tclk. Their constraints, and the SDF of the
# timing simulations, are read at the 100 MHz grade, since delays and
# arrivals do not depend on the period.
CHECKS_GRADES := 100 110
CHECKS_SDC_GRADE := 100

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
	    CHECKS_NETLIST=$(CLOCKS_OUT)/netlist.v CHECKS_SPEF=$(CLOCKS_OUT)/final.spef DSR_GRADE=$(CHECKS_SDC_GRADE) \
	    sta -no_splash -exit scripts/checks/clock_tree.tcl > $@ 2>&1

check-clocks: checks-snapshot
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j $(CHECKS_THREADS) $(CLOCKS_SESSIONS)
	$(PYTHON) scripts/checks/clock_tree.py $(CLOCKS_OUT)

# 4. Core utilization of the routed DEF
UTILIZATION_DEF ?= $(CHECKS_SNAPSHOT)/final.def
check-utilization: checks-snapshot $(UTILIZATION_DEF)
	$(PYTHON) scripts/checks/utilization.py $(UTILIZATION_DEF) $(addprefix --lef ,$(CHECKS_LEFS))

# 4b. Spare groups of the routed DEF, by the floorplan check's rules
SPARES_DEF ?= $(CHECKS_SNAPSHOT)/final.def
check-spares: checks-snapshot $(SPARES_DEF)
	$(PYTHON) scripts/check_floorplan.py --spares-only $(SPARES_DEF)

# The floorplan check must fail on the placed DEF with every spare removed.
# It reads the DEF where the flow left it and never starts the flow.
FLOORPLAN_BAD_DEF ?= $(FLOW_DIR)/place.def
floorplan-check-bad:
	@test -f $(FLOORPLAN_BAD_DEF) || { echo "floorplan-check-bad: no $(FLOORPLAN_BAD_DEF)"; exit 1; }
	@mkdir -p $(CHECKS_BAD)
	$(PYTHON) tests/checks/make_bad_def.py no-spares $(FLOORPLAN_BAD_DEF) $(CHECKS_BAD)/no_spares_place.def
	set -o pipefail; ! $(PYTHON) scripts/check_floorplan.py $(CHECKS_BAD)/no_spares_place.def | tee $(CHECKS_BAD)/no_spares_place.log
	grep "^FAIL spare groups: 0 groups" $(CHECKS_BAD)/no_spares_place.log

# 4c. TopMetal2 space beside wide lines in the final GDS
# The kit's rule TM2.bR, which the DRC of sign-off leaves out on this die
WIDE_SPACE_GDS ?= $(CHECKS_SNAPSHOT)/final.gds
check-wide-space: checks-snapshot $(WIDE_SPACE_GDS)
	$(PYTHON_EXE) scripts/checks/wide_space.py $(WIDE_SPACE_GDS)

# One pair of 10 um lines 3 um apart over 200 um, beside three pairs that keep to the rule
check-wide-space-bad:
	@mkdir -p $(CHECKS_BAD)
	$(PYTHON_EXE) tests/checks/make_bad_wide_space.py $(CHECKS_BAD)/wide_space.gds
	set -o pipefail; ! $(PYTHON_EXE) scripts/checks/wide_space.py $(CHECKS_BAD)/wide_space.gds | tee $(CHECKS_BAD)/wide_space.log
	grep "^FAIL wide-space: 1 markers of TM2.bR" $(CHECKS_BAD)/wide_space.log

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

# 6. March BIST over the SPI, at each grade
BIST_OUT ?= $(CHECKS_DIR)/bist
BIST_OUT_110 ?= $(CHECKS_DIR)/bist_110
BIST_STUCK ?=
BIST_SRAM_MODELS = $(if $(BIST_STUCK),$(filter-out %512x16_c2_bm_bist.v,$(CHECKS_SRAM_MODELS)) $(1)/stuck_macro.v,$(CHECKS_SRAM_MODELS))

# $(call bist_check,FOLDER,GRADE)
define bist_check
	@mkdir -p $(1)
	$(PYTHON) scripts/checks/bist_run.py prepare --out $(1) --grade $(2) $(if $(BIST_STUCK),--stuck $(BIST_STUCK) \
	    --stuck-model $(CHECKS_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v)
	printf '%s\n' $(CHECKS_DIR)/sim/cells.v $(call BIST_SRAM_MODELS,$(1)) $(CHECKS_DIR)/sim/logic.v $(1)/tb_bist.sv > $(1)/files.f
	-$(call checks_simulate,$(1)/files.f,$(1)/sim.log)
	$(PYTHON) scripts/checks/bist_run.py judge $(1)/sim.log --grade $(2)
endef

check-bist: checks-snapshot $(CHECKS_DIR)/sim/logic.v $(CHECKS_DIR)/sim/cells.v
	$(call bist_check,$(BIST_OUT),100)

check-bist-110: checks-snapshot $(CHECKS_DIR)/sim/logic.v $(CHECKS_DIR)/sim/cells.v
	$(call bist_check,$(BIST_OUT_110),110)

# 8. Scan shift and capture and the BIST with the routed delays, at each grade
# SDF of each corner in each mode's constraints, one session each. The
# simulations read a copy of the kit's models whose scan flops check D only
# while SCE is low, and a copy of the SDF in which the macros' checks carry no
# condition. Each run is judged against the zero-delay run of its test at its
# grade, and a run that is not done within TIMED_LIMIT seconds fails.
SDF_DIR := $(CHECKS_DIR)/sdf
SDF_SESSIONS := $(foreach corner,slow fast,$(foreach mode,shift capture bist,$(SDF_DIR)/$(corner)_$(mode).sdf))
$(SDF_SESSIONS): $(SDF_DIR)/%.sdf: $(CLOCKS_OUT)/final.spef $(CLOCKS_OUT)/netlist.v scripts/checks/write_sdf.tcl \
                                   $(wildcard constraints/dsr_chip.*.sdc)
	@mkdir -p $(@D)
	rm -f $@ $@.part
	CHECKS_ROOT=$(CURDIR) CHECKS_CORNER=$(firstword $(subst _, ,$*)) CHECKS_MODE=$(lastword $(subst _, ,$*)) \
	    CHECKS_NETLIST=$(CLOCKS_OUT)/netlist.v CHECKS_SPEF=$(CLOCKS_OUT)/final.spef CHECKS_SDF=$@.part DSR_GRADE=$(CHECKS_SDC_GRADE) \
	    sta -no_splash -threads 1 -exit scripts/checks/write_sdf.tcl > $(SDF_DIR)/$*.log 2>&1; \
	    grep -q "^SDF .* written" $(SDF_DIR)/$*.log && test -s $@.part || { tail -20 $(SDF_DIR)/$*.log; exit 1; }
	mv $@.part $@

TIMED_OUT ?= $(CHECKS_DIR)/timed
TIMED_CORNERS ?= slow fast
TIMED_TESTS ?= scan bist
TIMED_GRADES ?= $(CHECKS_GRADES)
# an SDF that replaces the corner's own in the scan runs, for the bad case
TIMED_SCAN_SDF ?=
TIMED_LIMIT ?= 1200
TIMED_NETLIST := $(CLOCKS_OUT)/netlist.v
TIMED_MODELS = $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(TIMED_OUT)/cells.v \
               $(CHECKS_KIT)/sg13g2_io/verilog/sg13g2_io.v $(CHECKS_SRAM_MODELS)
TIMED_RUNS = $(foreach test,$(TIMED_TESTS),$(foreach corner,$(TIMED_CORNERS),$(foreach grade,$(TIMED_GRADES),\
    $(TIMED_OUT)/$(test)_$(corner)_$(grade)/sim.log)))
# corner and grade of a run folder's stem, such as slow_110
timed_corner = $(word 1,$(subst _, ,$(1)))
timed_grade = $(word 2,$(subst _, ,$(1)))
timed_reference = $(if $(filter 100,$(1)),$(BIST_OUT),$(BIST_OUT_$(1)))

$(TIMED_OUT)/cells.v: $(CHECKS_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v scripts/checks/timed_sim.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/checks/timed_sim.py cells $< -o $@

$(TIMED_OUT)/scan_%/sim.log: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/checks/timed_sim.py sdf $(or $(TIMED_SCAN_SDF),$(SDF_DIR)/$(call timed_corner,$*)_shift.sdf) -o $(@D)/chip.sdf
	$(PYTHON) scripts/checks/scan_shift.py prepare --netlist $(TIMED_NETLIST) --out $(@D) --sdf $(@D)/chip.sdf \
	    --grade $(call timed_grade,$*) > $(@D)/chains.log
	printf '%s\n' $(TIMED_MODELS) $(TIMED_NETLIST) $(@D)/tb_scan.sv > $(@D)/files.f
	-start=$$(date +%s); timeout $(TIMED_LIMIT) $(call checks_simulate_timed,$(@D)/files.f,$@,$(call timed_corner,$*)); \
	    echo "TIMED wall $$(( $$(date +%s) - start )) s" >> $@

$(TIMED_OUT)/bist_%/sim.log: FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/checks/timed_sim.py sdf $(SDF_DIR)/$(call timed_corner,$*)_bist.sdf -o $(@D)/chip.sdf
	$(PYTHON) scripts/checks/bist_run.py prepare --out $(@D) --sdf $(@D)/chip.sdf --grade $(call timed_grade,$*)
	printf '%s\n' $(TIMED_MODELS) $(TIMED_NETLIST) $(@D)/tb_bist.sv > $(@D)/files.f
	-start=$$(date +%s); timeout $(TIMED_LIMIT) $(call checks_simulate_timed,$(@D)/files.f,$@,$(call timed_corner,$*)); \
	    echo "TIMED wall $$(( $$(date +%s) - start )) s" >> $@

TIMED_BIST_CHECKS = $(if $(filter bist,$(TIMED_TESTS)),$(foreach grade,$(TIMED_GRADES),$(if $(filter 100,$(grade)),check-bist,check-bist-$(grade))))
check-timed: checks-snapshot $(filter check-scan,$(addprefix check-,$(TIMED_TESTS))) $(TIMED_BIST_CHECKS) $(TIMED_OUT)/cells.v \
             $(CLOCKS_OUT)/final.spef $(CLOCKS_OUT)/netlist.v
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(CHECKS_THREADS) $(SDF_SESSIONS)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory -j $(CHECKS_THREADS) $(TIMED_RUNS)
	status=0; \
	$(foreach grade,$(TIMED_GRADES),for corner in $(TIMED_CORNERS); do \
	    $(if $(filter scan,$(TIMED_TESTS)),$(PYTHON) scripts/checks/timed_sim.py judge-scan $(TIMED_OUT)/scan_$${corner}_$(grade)/sim.log \
	        --reference $(SCAN_OUT)/sim.log --mask $(SCAN_OUT)/unknown.txt --corner $$corner --grade $(grade) \
	        --same-sdf $(SDF_DIR)/$${corner}_shift.sdf $(SDF_DIR)/$${corner}_capture.sdf $(CHECKS_SIM_FINDINGS) || status=1;) \
	    $(if $(filter bist,$(TIMED_TESTS)),$(PYTHON) scripts/checks/timed_sim.py judge-bist $(TIMED_OUT)/bist_$${corner}_$(grade)/sim.log \
	        --reference $(call timed_reference,$(grade))/sim.log --corner $$corner --grade $(grade) $(CHECKS_SIM_FINDINGS) \
	        || status=1;) \
	done;) exit $$status

# One scan chain link of the fast SDF whose capturing flop gets its clock
# late by the amount that puts a falling SI inside its hold window. The run
# must fail, and its verdict must name a hold violation in that flop.
check-timed-bad: checks-snapshot $(CLOCKS_OUT)/netlist.v $(SDF_DIR)/fast_shift.sdf
	@mkdir -p $(CHECKS_BAD)
	$(PYTHON) tests/checks/make_bad_sdf.py write $(CLOCKS_OUT)/netlist.v $(SDF_DIR)/fast_shift.sdf $(CHECKS_BAD)/late_clock.sdf \
	    --record $(CHECKS_BAD)/late_clock.json
	set -o pipefail; ! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-timed TIMED_TESTS=scan TIMED_CORNERS=fast \
	    TIMED_GRADES=100 \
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
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan-spares-bad
	$(PYTHON) tests/checks/make_bad_netlist.py unreset-output $(CHECKS_DIR)/sim/logic.v $(CHECKS_BAD)/unreset.v
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-reset RESET_NETLIST=$(CHECKS_BAD)/unreset.v RESET_OUT=$(CHECKS_BAD)/reset
	$(PYTHON) tests/checks/make_bad_def.py half-rows $(CHECKS_SNAPSHOT)/final.def $(CHECKS_BAD)/half_rows.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-utilization UTILIZATION_DEF=$(CHECKS_BAD)/half_rows.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-bist BIST_OUT=$(CHECKS_BAD)/bist BIST_STUCK=cl1:5
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-spares-bad
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-wide-space-bad
	$(PYTHON) tests/checks/make_bad_def.py west-pad-only $(CHECKS_SNAPSHOT)/final.def $(CHECKS_BAD)/west_pad.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-ir IR_DEF=$(CHECKS_BAD)/west_pad.def IR_OUT=$(CHECKS_BAD)/ir
	$(PYTHON_EXE) tests/checks/make_bad_antenna.py $(CHECKS_PLATFORM)/gds/sg13g2_stdcell.gds $(CHECKS_PLATFORM)/gds/sg13g2_io.gds \
	    $(CHECKS_BAD)/long_wire.gds $(CHECKS_BAD)/long_wire.def
	! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-antenna ANTENNA_GDS=$(CHECKS_BAD)/long_wire.gds \
	    ANTENNA_DEF=$(CHECKS_BAD)/long_wire.def ANTENNA_OUT=$(CHECKS_BAD)/antenna ANTENNA_CORE_BOX=90,250,2000,2000
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-timed-bad
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-grades-bad
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-timed-irq-bad
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory equiv-final-bad

# The spare checks on the routed DEF with every spare removed
check-spares-bad: checks-snapshot
	@mkdir -p $(CHECKS_BAD)
	$(PYTHON) tests/checks/make_bad_def.py no-spares $(CHECKS_SNAPSHOT)/final.def $(CHECKS_BAD)/no_spares.def
	set -o pipefail; ! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-spares SPARES_DEF=$(CHECKS_BAD)/no_spares.def \
	    | tee $(CHECKS_BAD)/no_spares.log
	grep "^FAIL spare groups: 0 groups" $(CHECKS_BAD)/no_spares.log

# The scan check on a netlist with a scan flop named extra_spare_flop, which
# the RTL lacks, in front of chain 0, on one with a scan flop of the video
# input in no chain, and on one with a spare flop's D tied high.
check-scan-spares-bad: checks-snapshot $(CHECKS_DIR)/sim/logic.v $(CHECKS_DIR)/sim/cells.v
	@mkdir -p $(CHECKS_BAD)
	$(PYTHON) tests/checks/make_bad_netlist.py extra-register $(CHECKS_DIR)/sim/logic.v $(CHECKS_BAD)/extra_register.v
	set -o pipefail; ! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan SCAN_NETLIST=$(CHECKS_BAD)/extra_register.v \
	    SCAN_OUT=$(CHECKS_BAD)/scan_extra | tee $(CHECKS_BAD)/scan_extra.log
	grep "^FAIL scan_shift: .*1 registers that the RTL lacks, first extra_spare_flop" $(CHECKS_BAD)/scan_extra.log
	$(PYTHON) tests/checks/make_bad_netlist.py unchained-flop $(CHECKS_DIR)/sim/logic.v $(CHECKS_BAD)/unchained_flop.v
	set -o pipefail; ! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan SCAN_NETLIST=$(CHECKS_BAD)/unchained_flop.v \
	    SCAN_OUT=$(CHECKS_BAD)/scan_unchained | tee $(CHECKS_BAD)/scan_unchained.log
	grep "^FAIL scan_shift: .*: 1 scan flops outside every chain, first u_core.u_video_in.spare_unchained" $(CHECKS_BAD)/scan_unchained.log
	$(PYTHON) tests/checks/make_bad_netlist.py spare-high $(CHECKS_DIR)/sim/logic.v $(CHECKS_BAD)/spare_high.v
	set -o pipefail; ! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory check-scan SCAN_NETLIST=$(CHECKS_BAD)/spare_high.v \
	    SCAN_OUT=$(CHECKS_BAD)/scan_spare_high | tee $(CHECKS_BAD)/scan_spare_high.log
	grep "^FAIL scan_shift: .*1 spare flops did not capture 0" $(CHECKS_BAD)/scan_spare_high.log

# The BIST and the timed BIST and scan runs of the 100 MHz grade, judged as
# runs of the 110 MHz grade, must fail on their PCLK period.
check-grades-bad:
	@mkdir -p $(CHECKS_BAD)
	set -o pipefail; ! $(PYTHON) scripts/checks/bist_run.py judge $(BIST_OUT)/sim.log --grade 110 | tee $(CHECKS_BAD)/grade_bist.log
	grep -q "^FAIL bist_run 110 MHz: .*PCLK ran at 10.0000 ns, not at the grade's 9.0909 ns" $(CHECKS_BAD)/grade_bist.log
	set -o pipefail; ! $(PYTHON) scripts/checks/timed_sim.py judge-bist $(TIMED_OUT)/bist_fast_100/sim.log --reference $(BIST_OUT_110)/sim.log \
	    --corner fast --grade 110 $(CHECKS_SIM_FINDINGS) | tee $(CHECKS_BAD)/grade_timed.log
	grep -q "^FAIL timed_bist fast 110 MHz: .*the run: PCLK ran at 10.0000 ns" $(CHECKS_BAD)/grade_timed.log
	set -o pipefail; ! $(PYTHON) scripts/checks/timed_sim.py judge-scan $(TIMED_OUT)/scan_fast_100/sim.log --reference $(SCAN_OUT)/sim.log \
	    --mask $(SCAN_OUT)/unknown.txt --corner fast --grade 110 --same-sdf $(SDF_DIR)/fast_shift.sdf $(SDF_DIR)/fast_capture.sdf \
	    $(CHECKS_SIM_FINDINGS) | tee $(CHECKS_BAD)/grade_scan.log
	grep -q "^FAIL timed_scan fast 110 MHz: .*PCLK ran at 10.0000 ns, not at the grade's 9.0909 ns" $(CHECKS_BAD)/grade_scan.log
	@echo "check-grades-bad: the BIST and the timed runs failed on the PCLK period of the other grade"

# The slow timed BIST at 110 MHz logs each PCLK edge and the interrupt's
# rise, about 9 ns after the edge of the zero-delay count. A copy of its log
# with the interrupt 10.5 ns after each logged edge, past the 10 ns bound,
# must fail. A fixed delay added to the measured rise would stay inside the
# bound on a layout with more margin.
check-timed-irq-bad:
	@mkdir -p $(CHECKS_BAD)
	grep -q "^BIST edge .* irq at" $(TIMED_OUT)/bist_slow_110/sim.log
	perl -pe 's/^(BIST edge \S+ at )([\d.]+)( ns, irq at )[\d.]+/$$1 . $$2 . $$3 . sprintf("%.3f", $$2 + 10.5)/e' \
	    $(TIMED_OUT)/bist_slow_110/sim.log > $(CHECKS_BAD)/irq_late.log
	set -o pipefail; ! $(PYTHON) scripts/checks/timed_sim.py judge-bist $(CHECKS_BAD)/irq_late.log --reference $(BIST_OUT_110)/sim.log \
	    --corner slow --grade 110 $(CHECKS_SIM_FINDINGS) | tee $(CHECKS_BAD)/irq_late.judge
	grep -q "^FAIL timed_bist slow 110 MHz: .*over its bound of 10 ns" $(CHECKS_BAD)/irq_late.judge
	@echo "check-timed-irq-bad: the timed BIST failed on an interrupt past its bound"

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
