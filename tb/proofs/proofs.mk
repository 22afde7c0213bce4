# Proof that a surviving mutant reaches no port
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
