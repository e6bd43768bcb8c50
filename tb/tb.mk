# TESTBENCH
TB_DIR = $(BUILD)/tb
# The bench brings its own SRAM model, which can store one write with a fault that the bench arms
TB_SRAM_MODEL = tb/voq_sram_model.sv
TB_RTL = $(TB_SRAM_MODEL) $(filter-out rtl/models/%,$(shell cat rtl/slice/files.f rtl/top/files.f))
TB_SOURCES = tb/voq_ref_model.sv tb/voq_tb.sv
TB_RUNS = workload latency reset_clk reset_ring stress ring errors directed_a directed_b directed_c scan_window
TB_PERIOD_NS ?= 1.1111
TB_SEED ?= 1
TB_FOUR_STATE_RUN ?= latency
TB_WARNINGS = -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -Wno-TIMESCALEMOD

.PHONY: bench bench-four-state

# The RTL instantiates the kit's clock gate cell, whose shipped model times its inputs only
# through specify blocks. The bench uses this behavioral latch and AND gate instead.
$(TB_DIR)/voq_icg_model.sv:
	mkdir -p $(TB_DIR)
	printf '%s\n' \
	  'module ICGx1_ASAP7_75t_L (output logic GCLK, input logic ENA, input logic SE, input logic CLK);' \
	  '  logic enable_latch;' \
	  '  always_latch if (!CLK) enable_latch = ENA | SE;' \
	  '  assign GCLK = CLK & enable_latch;' \
	  'endmodule' > $@

$(TB_DIR)/obj/Vvoq_tb: $(TB_DIR)/voq_icg_model.sv $(TB_RTL) $(TB_SOURCES) tb/voq_sram_fault.svh rtl/slice/files.f rtl/top/files.f
	verilator --binary --timing -O2 -j 8 $(TB_WARNINGS) --top-module voq_tb --Mdir $(TB_DIR)/obj \
	  $(TB_DIR)/voq_icg_model.sv $(TB_RTL) $(TB_SOURCES) > $(TB_DIR)/build.log 2>&1 \
	  || { grep -A4 '%Error' $(TB_DIR)/build.log | head -40; exit 1; }

bench: $(TB_DIR)/obj/Vvoq_tb
	@failed=0; \
	for run in $(TB_RUNS); do \
	  start=$$(date +%s.%N); \
	  $(TB_DIR)/obj/Vvoq_tb +test=$$run +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) > $(TB_DIR)/$$run.log 2>&1; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(TB_DIR)/$$run.log | tail -1); \
	  printf '%-12s %6.2f s  %s  %s\n' $$run $$seconds "$${verdict:-BENCH FAIL: no verdict}" \
	    "$$(grep '^FIGURE' $(TB_DIR)/$$run.log | tr '\n' ' ')"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	done; \
	exit $$failed

# The four-state simulator's command comes from the tools include as four_state_sim
# (file list, top, seed, plusargs, log), and exits non-zero on $error.
# TB_RTL_ROOT holds the rtl folder of the design under test: the checkout, or a patched copy
TB_RTL_ROOT ?= .

bench-four-state: $(TB_DIR)/voq_icg_model.sv
	@$(if $(value four_state_sim),true,echo "four_state_sim is not defined by the tools include"; exit 1)
	mkdir -p $(TB_DIR)/four_state
	{ echo $(TB_DIR)/voq_icg_model.sv; echo $(TB_RTL_ROOT)/$(TB_SRAM_MODEL); \
	  grep -hv '^rtl/models/' rtl/slice/files.f rtl/top/files.f | sed 's#^#$(TB_RTL_ROOT)/#'; \
	  printf '%s\n' $(TB_SOURCES); } \
	  > $(TB_DIR)/four_state/files.f
	$(call four_state_sim,$(TB_DIR)/four_state/files.f,voq_tb,$(TB_SEED),+test=$(TB_FOUR_STATE_RUN) +period_ns=$(TB_PERIOD_NS),$(TB_DIR)/four_state/$(TB_FOUR_STATE_RUN).log); \
	  status=$$?; tail -3 $(TB_DIR)/four_state/$(TB_FOUR_STATE_RUN).log; \
	  grep -q '^BENCH PASS' $(TB_DIR)/four_state/$(TB_FOUR_STATE_RUN).log && [ $$status -eq 0 ]
