# Cells by module, register and structure, from a hierarchical synthesis

STRUCTURE_DIR ?= build/structure
STRUCTURE_MODULES := dsr_video_in dsr_window dsr_analyzer dsr_tile_accum dsr_classifier

.PHONY: cell-structure
cell-structure:
	@mkdir -p $(STRUCTURE_DIR)/keep $(STRUCTURE_DIR)/free
	$(SYNTH) tools/structure.tcl $(STRUCTURE_DIR)/keep $(THREADS) keep $(SYNTH_PARAMETERS) $(RTL) \
	    > $(STRUCTURE_DIR)/keep/synth.log 2>&1 || { tail -40 $(STRUCTURE_DIR)/keep/synth.log; exit 1; }
	$(SYNTH) tools/structure.tcl $(STRUCTURE_DIR)/free $(THREADS) free $(SYNTH_PARAMETERS) $(RTL) \
	    > $(STRUCTURE_DIR)/free/synth.log 2>&1 || { tail -40 $(STRUCTURE_DIR)/free/synth.log; exit 1; }
	$(PYTHON) scripts/cell_structure.py --netlist $(STRUCTURE_DIR)/keep/dsr_chip.v \
	    $(addprefix --lib ,$(EQUIV_LIBS)) --rtl $(RTL) $(addprefix --parameter ,$(SYNTH_PARAMETERS)) \
	    $(addprefix --module ,$(STRUCTURE_MODULES)) --removed $(STRUCTURE_DIR)/free/reports/removed.tsv \
	    --out $(STRUCTURE_DIR)/structure.txt
	@cat $(STRUCTURE_DIR)/structure.txt
