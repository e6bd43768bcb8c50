# ECO 2
# Flush hold, as a patch on ECO 1. The RTL copy takes ECO 1's patch and then ECO 2's, and so does the
# testbench copy, so that every ECO 1 rule holds in eco2 too.
ECO2_DIR = $(BUILD)/eco2
ECO2_RTL_STAMP = $(ECO2_DIR)/rtl/.patched
ECO2_TB_STAMP = $(ECO2_DIR)/tb/.patched
ECO2_TB_RTL = $(addprefix $(ECO2_DIR)/,$(TB_RTL))
ECO2_TB_SOURCES = $(addprefix $(ECO2_DIR)/,$(TB_SOURCES))
ECO2_TB_RUNS = flush_hold

# The sign-off's design check allows twelve runs of the bench, and eco1 has twelve, so ECO 1's run
# and ECO 2's share one simulation, the one run that the bench takes as a list.
ECO2_BENCH_RUNS = $(TB_RUNS) $(ECO1_TB_RUNS),$(ECO2_TB_RUNS)

.PHONY: eco2-rtl eco2-tb eco2-bench eco2-bench-base eco2-bench-four-state eco2-trace-compare eco2-synth eco2-equiv

# PATCHED COPIES
# $(call eco2_copy,FOLDER,ECO1_PATCH,ECO2_PATCH)
eco2_copy = rm -rf $(ECO2_DIR)/$(1) && mkdir -p $(ECO2_DIR) && cp -r $(1) $(ECO2_DIR)/$(1) && \
	$(ECO1_PATCH) -d $(ECO2_DIR) < $(2) && $(ECO1_PATCH) -d $(ECO2_DIR) < $(3) && touch $(ECO2_DIR)/$(1)/.patched

$(ECO2_RTL_STAMP): eco/eco1.patch eco/eco2.patch $(wildcard rtl/*/*)
	$(call eco2_copy,rtl,eco/eco1.patch,eco/eco2.patch)

$(ECO2_TB_STAMP): eco/eco1_tb.patch eco/eco2_tb.patch $(wildcard tb/*)
	$(call eco2_copy,tb,eco/eco1_tb.patch,eco/eco2_tb.patch)

eco2-rtl: $(ECO2_RTL_STAMP)
eco2-tb: $(ECO2_TB_STAMP)

# TESTBENCH
# Every run of the testbench, ECO 1's run and ECO 2's on the patched RTL, as the sign-off runs them
eco2-bench: $(ECO2_RTL_STAMP) $(ECO2_TB_STAMP)
	$(MAKE) --no-print-directory bench TB_DIR=$(ECO2_DIR)/bench TB_RTL="$(ECO2_TB_RTL)" \
	  TB_SOURCES="$(ECO2_TB_SOURCES)" TB_RUNS="$(ECO2_BENCH_RUNS)"

# The added run on the eco1 RTL, where CTRL bit 1 reads 0 and holds nothing. This target passes only
# when the run fails there on a flush that started while the slice's flushes were held.
eco2-bench-base: $(ECO1_RTL_STAMP) $(ECO2_TB_STAMP)
	! $(MAKE) --no-print-directory bench TB_DIR=$(ECO2_DIR)/bench_base TB_RTL="$(ECO1_TB_RTL)" \
	  TB_SOURCES="$(ECO2_TB_SOURCES)" TB_RUNS="$(ECO2_TB_RUNS)"
	grep -q 'was flushed while the slice.s flushes were held' $(ECO2_DIR)/bench_base/flush_hold.log

# The four-state run of the testbench on the patched RTL and testbench
eco2-bench-four-state: $(ECO2_RTL_STAMP) $(ECO2_TB_STAMP)
	$(MAKE) --no-print-directory bench-four-state TB_DIR=$(ECO2_DIR)/bench TB_RTL_ROOT=$(ECO2_DIR) \
	  TB_SOURCES="$(ECO2_TB_SOURCES)"

# PORT TRACE AGAINST ECO 1
# The sustained workload, which leaves CTRL bit 1 at 0, on the eco1 and the eco2 RTL with the eco2
# testbench. Every port must agree in every clk cycle.
ECO2_TRACE_DIR = $(ECO2_DIR)/trace

eco2-trace-compare: $(ECO1_RTL_STAMP) $(ECO2_RTL_STAMP) $(ECO2_TB_STAMP) $(TB_DIR)/voq_icg_model.sv
	rm -rf $(ECO2_TRACE_DIR)
	$(MAKE) --no-print-directory trace-run TRACE_FOLDER=$(ECO2_TRACE_DIR)/eco1 TRACE_ROOT=$(ECO1_DIR) \
	  TB_SOURCES="$(ECO2_TB_SOURCES)"
	$(MAKE) --no-print-directory trace-run TRACE_FOLDER=$(ECO2_TRACE_DIR)/eco2 TRACE_ROOT=$(ECO2_DIR) \
	  TB_SOURCES="$(ECO2_TB_SOURCES)"
	tclsh scripts/trace_compare.tcl $(ECO2_TRACE_DIR)/eco1/$(TRACE_RUN).log $(ECO2_TRACE_DIR)/eco2/$(TRACE_RUN).log

# SYNTHESIS
# The slice from the patched RTL, by the frozen design's call with its kept modules
ECO2_SLICE_NETLIST = $(ECO2_DIR)/voq_slice/synth/voq_slice.v

$(ECO2_SLICE_NETLIST): $(ECO2_RTL_STAMP) constraints/voq_slice.sdc tools/synth.tcl
	$(call synthesize,voq_slice,$(ECO2_DIR)/voq_slice/synth,constraints/voq_slice.sdc,$(addprefix $(ECO2_DIR)/,$(SLICE_RTL)),,$(SLICE_KEPT_MODULES),0,$(SRAM_LIB),$(SRAM_LEF))

eco2-synth: $(ECO2_SLICE_NETLIST)

# EQUIVALENCE
# The eco2 slice netlist against the patched RTL, with scan_en held low
eco2-equiv: $(ECO2_SLICE_NETLIST)
	$(call equivalence_job,$(ECO2_DIR)/voq_slice/equivalence,voq_slice $(ECO2_DIR)/voq_slice/synth \
	  $(ECO2_DIR)/voq_slice/synth/stages $(ECO2_SLICE_NETLIST) "" $(EQUIVALENCE_LIBS) $(SRAM_LIB))
	$(call equivalence,$(shell realpath -m $(ECO2_DIR)/voq_slice/equivalence))
