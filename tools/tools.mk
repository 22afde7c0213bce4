# Tool commands, their options and the synthesis rule

PYTHON ?= python3
THREADS ?= 8

SYNTH := gatesyn
PNR := laypnr -threads $(THREADS) -no_splash -exit
SIM := poppy sim --threads $(THREADS)
EQUIV := eqcheck

# Synthesis
# KERNEL_SETS, when given, overrides the RTL's value and needs it as a
# parameter of dsr_chip.
KERNEL_SETS ?=
SYNTH_PARAMETERS := $(if $(KERNEL_SETS),KERNEL_SETS=$(KERNEL_SETS))
SYNTH_DIR ?= build/synth
RTL ?= $(wildcard rtl/*.sv)
SYNTH_SDC := constraints/dsr_chip.common.sdc constraints/dsr_chip.grade.sdc constraints/dsr_chip.func.sdc
SYNTH_INPUTS := $(RTL) tools/synth.tcl $(SYNTH_SDC)

# The stamp changes only with the contents of the inputs, so the netlist is
# rebuilt after a real change and never for a new checkout or a touched file.
$(SYNTH_DIR)/dsr_chip.stamp: FORCE
	@$(PYTHON) scripts/stamp.py $@ --text "$(SYNTH_PARAMETERS) grade $(GRADE)" --text "$$($(SYNTH) --version)" $(SYNTH_INPUTS)

$(SYNTH_DIR)/dsr_chip.v: $(SYNTH_DIR)/dsr_chip.stamp
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH) tools/synth.tcl $(SYNTH_DIR) $(THREADS) $(SYNTH_PARAMETERS) $(RTL) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log || true

.PHONY: synth FORCE
synth: $(SYNTH_DIR)/dsr_chip.v
FORCE:

# Tools
TOOLS := $(firstword $(SYNTH)) $(firstword $(PNR)) $(firstword $(SIM)) $(firstword $(EQUIV))

.PHONY: check-tools
check-tools:
	@for tool in $(TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	    echo "$$tool: $$($$tool --version 2>&1 | head -1)"; \
	done

# Equivalence of the last netlist of the flow with the RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the real build folder with every input one folder below.
KIT_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIV_LIBS := $(KIT_LIB)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
              $(KIT_LIB)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
              $(foreach macro,1024x64 512x64 512x16,$(KIT_LIB)/sg13g2_sram/lib/RM_IHPSG13_1P_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)
EQUIV_NETLIST ?= $(firstword $(wildcard build/flow/place.v) $(SYNTH_DIR)/dsr_chip.v)
EQUIV_DIR ?= $(SYNTH_DIR)/equiv
EQUIV_BUDGET ?= 3600

.PHONY: equiv
equiv: $(SYNTH_DIR)/dsr_chip.v
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top dsr_chip $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -G ,$(SYNTH_PARAMETERS)) \
	    --remove-port scan_out --findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(RTL) \
	    > $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) tools/eqcheck_job.py --netlist $(EQUIV_NETLIST) --stages $(SYNTH_DIR)/stages \
	    --out $(EQUIV_DIR) --budget $(EQUIV_BUDGET) --threads $(THREADS) $(addprefix --lib ,$(EQUIV_LIBS))
	cd $$(realpath $(EQUIV_DIR)) && $(EQUIV) --config job.yaml

# The routed netlist of the final layout against the RTL, for sign-off. An
# undecided or timed-out proof exits non-zero and fails the target.
.PHONY: equiv-final
equiv-final:
	@test -s $(FLOW_DIR)/final.v || { echo "equiv-final: no $(FLOW_DIR)/final.v"; exit 1; }
	$(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(FLOW_DIR)/final.v EQUIV_DIR=$(SYNTH_DIR)/equiv_final
	@grep -h -i -E "^(result|verdict|status)|equivalent|not equivalent|undecided" $(SYNTH_DIR)/equiv_final/eqcheck.log | tail -5

# Seen to fail: the same proof on a copy with one gate changed. A failed
# proof is not enough, since exit 2 also ends a time-out or a search that
# finds no trace, so the checker's verdict must be a refutation.
.PHONY: equiv-final-bad
equiv-final-bad:
	$(PYTHON) tests/checks/make_bad_equiv.py $(FLOW_DIR)/final.v $(SYNTH_DIR)/equiv_bad.v
	! $(MAKE) --no-print-directory equiv EQUIV_NETLIST=$(SYNTH_DIR)/equiv_bad.v EQUIV_DIR=$(SYNTH_DIR)/equiv_bad
	$(PYTHON) tools/eqcheck_refuted.py $(SYNTH_DIR)/equiv_bad
