# Second testbench: one case file streamed at the pins, on the RTL, at both
# PCLK periods. The simulator exits 0 when a bench fails, so each run passes
# only on its BENCH PASS line.

STREAM_BENCH_DIR ?= build/bench-stream
STREAM_BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
STREAM_BENCH_FILES := $(STREAM_BENCH_KIT)/sg13g2_io/verilog/sg13g2_io.v \
                      $(STREAM_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                      $(STREAM_BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                      $(STREAM_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                      $(foreach macro,1024x64 512x64 512x16,$(STREAM_BENCH_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_$(macro)_c2_bm_bist.v) \
                      $(RTL) tests/bench/dsr_stream_tb.sv

.PHONY: bench-stream
bench-stream:
	@mkdir -p $(STREAM_BENCH_DIR)
	@printf '%s\n' $(STREAM_BENCH_FILES) > $(STREAM_BENCH_DIR)/files.f
	@status=0; for period in 10 9.0909; do \
	    log=$(STREAM_BENCH_DIR)/period_$$period.log; \
	    $(SIM) -DFUNCTIONAL --timescale 1ns/1ps -f $(STREAM_BENCH_DIR)/files.f --top dsr_stream_tb \
	        +case=row_gaps +period_ns=$$period > $$log 2>&1; \
	    result=$$(grep -E "^BENCH (PASS|FAIL)" $$log | tail -1); \
	    echo "bench-stream period $$period ns: $${result:-no BENCH line, see $$log}"; \
	    [[ "$$result" == "BENCH PASS" ]] || status=1; \
	done; exit $$status
