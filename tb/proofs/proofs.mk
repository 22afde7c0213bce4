# Proofs that the surviving mutants reach no port
# The mutated copy of dsr_video_in is written from the RTL at run time, with
# go_flush held at 1 where a slot starts. PROOF_BAD=1 also lengthens every row
# slot by one cycle in both copies, which the proof must not close on.
PROOF_DIR ?= build/proofs
PROOF_BAD ?=
PROOF_RUN := $(PROOF_DIR)/slot_flush$(if $(PROOF_BAD),_bad)

.PHONY: proof-slot-flush proof-slot-flush-bad
proof-slot-flush:
	rm -rf $(PROOF_RUN) && mkdir -p $(PROOF_RUN)
	$(PYTHON) tb/proofs/mutate.py rtl/dsr_video_in.sv $(PROOF_RUN)/dsr_video_in.sv $(PROOF_RUN)/dsr_video_in_mutant.sv \
	    $(if $(PROOF_BAD),--long-slots)
	cp tb/proofs/slot_flush.sby tb/proofs/slot_flush_miter.sv $(PROOF_RUN)/
	cd $(PROOF_RUN) && timeout 1800 sby -f slot_flush.sby > sby.log 2>&1; status=$$?; tail -3 sby.log; exit $$status

proof-slot-flush-bad:
	! $(MAKE) --no-print-directory proof-slot-flush PROOF_BAD=1

# The stale top flag of dsr_rescreen stage 12 against the original. PROOF_BAD=1
# lets the mutant's flag hold its value until a soft reset, so that it meets
# the rows, and the proof must not close.
RESCREEN_RUN := $(PROOF_DIR)/rescreen_top$(if $(PROOF_BAD),_bad)

.PHONY: proof-rescreen-top proof-rescreen-top-bad
proof-rescreen-top:
	rm -rf $(RESCREEN_RUN) && mkdir -p $(RESCREEN_RUN)
	$(PYTHON) tb/proofs/mutants.py rescreen-top rtl/dsr_rescreen.sv $(RESCREEN_RUN)/dsr_rescreen.sv \
	    $(RESCREEN_RUN)/dsr_rescreen_mutant.sv $(if $(PROOF_BAD),--bad)
	cp rtl/dsr_video_out.sv tb/proofs/rescreen_top.sby tb/proofs/rescreen_top_miter.sv $(RESCREEN_RUN)/
	cd $(RESCREEN_RUN) && timeout 1800 sby -f rescreen_top.sby > sby.log 2>&1; status=$$?; tail -3 sby.log; exit $$status

proof-rescreen-top-bad:
	! $(MAKE) --no-print-directory proof-rescreen-top PROOF_BAD=1

# The tile-sum write of dsr_tile_accum that repeats in every cycle without a
# fetch, against the original, with the analyzer, the BIST controller and the
# tile-sum SRAM wrappers in the miter. PROOF_BAD=1 lets the mutant's write win
# over a fetch, which loses the read, and the proof must not close. The cover
# task shows that a BIST write and a read of a live tile are reachable under
# the proof's assumptions, and fails if either is not, as it does in the
# cover_bad task, which rules out BIST starts and u values.
TILE_ACCUM_TASK ?= prove
TILE_ACCUM_RUN := $(PROOF_DIR)/tile_accum$(if $(PROOF_BAD),_bad)

.PHONY: proof-tile-accum proof-tile-accum-bad proof-tile-accum-cover proof-tile-accum-cover-bad
proof-tile-accum:
	rm -rf $(TILE_ACCUM_RUN) && mkdir -p $(TILE_ACCUM_RUN)
	$(PYTHON) tb/proofs/mutants.py tile-accum rtl/dsr_tile_accum.sv $(TILE_ACCUM_RUN)/dsr_tile_accum.sv \
	    $(TILE_ACCUM_RUN)/dsr_tile_accum_mutant.sv --sram rtl/dsr_sram_512x64.sv $(if $(PROOF_BAD),--bad)
	cp rtl/dsr_mbist.sv rtl/dsr_analyzer.sv tb/proofs/tile_accum.sby tb/proofs/tile_accum_miter.sv \
	    tb/proofs/proof_sram_512x64.sv $(TILE_ACCUM_RUN)/
	cd $(TILE_ACCUM_RUN) && timeout 1800 sby -f tile_accum.sby $(TILE_ACCUM_TASK) > sby.log 2>&1; status=$$?; \
	    tail -3 sby.log; exit $$status

proof-tile-accum-bad:
	! $(MAKE) --no-print-directory proof-tile-accum PROOF_BAD=1

proof-tile-accum-cover:
	$(MAKE) --no-print-directory proof-tile-accum TILE_ACCUM_TASK=cover

proof-tile-accum-cover-bad:
	! $(MAKE) --no-print-directory proof-tile-accum TILE_ACCUM_TASK=cover_bad

# Every proof, and every bad case, one after the other
.PHONY: proofs proofs-bad
proofs: proof-slot-flush proof-rescreen-top proof-tile-accum proof-tile-accum-cover
proofs-bad: proof-slot-flush-bad proof-rescreen-top-bad proof-tile-accum-bad proof-tile-accum-cover-bad
