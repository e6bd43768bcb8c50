# PLACED VIEWS
# The slice's placed DEF and netlist come from the flow. The top's are written here from its database
# until the flow writes them too.
CHECKS_DIR := $(FLOW_BUILD)/checks
SLICE_PLACED ?= $(SLICE_RESULTS)/3_place
TOP_PLACED ?= $(CHECKS_DIR)/voq_top/3_place

$(CHECKS_DIR)/voq_top/3_place.def: $(TOP_RESULTS)/3_place.odb flow/scripts/write_layout.tcl
	mkdir -p $(dir $@)
	$(call write_layout,$<,$@,$(CHECKS_DIR)/voq_top/3_place_def.log)

.PHONY: check-targets-slice check-targets-top slvt-share-slice slvt-share-top trace-compare \
	scan-shift-slice scan-shift-top

# FLOORPLAN AND SCAN TARGETS
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# $(call check_targets,LEVEL,DEF,CONFIG,EXTRA_LEFS,RTL)
check_targets = mkdir -p $(CHECKS_DIR)/$(1) && CHECK_LEVEL=$(1) CHECK_DEF=$(2) CHECK_CONFIG=$(3) \
	CHECK_FLOW=flow/flow.mk CHECK_LEFS="$(CELL_LEFS) $(4)" CHECK_RTL="$(5)" CHECK_OUT=$(CHECKS_DIR)/$(1) \
	$(pnr_script) scripts/check_targets.tcl > $(CHECKS_DIR)/$(1)/targets.log 2>&1; \
	status=$$?; grep -E '^(pass|MISS) |^check_targets' $(CHECKS_DIR)/$(1)/targets.log \
	|| tail -20 $(CHECKS_DIR)/$(1)/targets.log; exit $$status

# The settings files are named apart from the flow's own variables, so that naming another one here
# never makes the flow run again.
CHECK_SLICE_CONFIG ?= $(SLICE_CONFIG)
CHECK_TOP_CONFIG ?= $(TOP_CONFIG)

check-targets-slice: $(SLICE_PLACED).def
	$(call check_targets,voq_slice,$<,$(CHECK_SLICE_CONFIG),$(SRAM_LEF),$(SLICE_RTL))

# The top reads the slice's LEF from the views that its own flow was given
TOP_SLICE_LEF ?= $(or $(SLICE_VIEWS),$(SLICE_ABSTRACT))/voq_slice.lef

check-targets-top: $(TOP_PLACED).def
	$(call check_targets,voq_top,$<,$(CHECK_TOP_CONFIG),$(TOP_SLICE_LEF),$(TOP_RTL))

# SLVT SHARE
slvt-share-slice: $(SLICE_PLACED).def
	tclsh scripts/slvt_share.tcl $< 32

slvt-share-top: $(TOP_PLACED).def
	tclsh scripts/slvt_share.tcl $< 32

# PORT TRACE AGAINST THE PRIOR RTL
# The present bench runs the sustained workload on the RTL of PRIOR_RTL and on the RTL of
# TRACE_CURRENT (the checkout), and every port must agree in every clk cycle. The prior RTL is the
# first that passed every testbench run.
PRIOR_RTL ?= 67f8c68
TRACE_CURRENT ?= $(CURDIR)
TRACE_DIR := $(FLOW_BUILD)/trace
TRACE_RUN ?= workload

# $(call trace_run,FOLDER,RTL_ROOT). A run that fails the bench still leaves a trace to compare, so its
# exit status is not used; trace_compare.tcl refuses a log without a bench verdict.
trace_run = mkdir -p $(1) && \
	verilator --binary --timing -O2 -j 8 $(TB_WARNINGS) --top-module voq_tb --Mdir $(1)/obj \
	  $(TB_DIR)/voq_icg_model.sv $(addprefix $(2)/,$(shell cat $(2)/rtl/slice/files.f $(2)/rtl/top/files.f)) \
	  $(TB_SOURCES) > $(1)/build.log 2>&1 || { grep -A4 '%Error' $(1)/build.log | head -40; exit 1; }; \
	$(1)/obj/Vvoq_tb +test=$(TRACE_RUN) +seed=$(TB_SEED) +period_ns=$(TB_PERIOD_NS) +port_trace > $(1)/$(TRACE_RUN).log 2>&1 \
	  || true

trace-compare: $(TB_DIR)/voq_icg_model.sv
	@[ -n "$(PRIOR_RTL)" ] || { echo "trace-compare: PRIOR_RTL names no commit"; exit 1; }
	rm -rf $(TRACE_DIR)/prior $(TRACE_DIR)/current
	mkdir -p $(TRACE_DIR)/prior
	git archive $(PRIOR_RTL) rtl | tar -x -C $(TRACE_DIR)/prior
	git rev-parse $(PRIOR_RTL) > $(TRACE_DIR)/prior/commit
	$(MAKE) --no-print-directory trace-run TRACE_FOLDER=$(TRACE_DIR)/prior TRACE_ROOT=$(TRACE_DIR)/prior
	$(MAKE) --no-print-directory trace-run TRACE_FOLDER=$(TRACE_DIR)/current TRACE_ROOT=$(TRACE_CURRENT)
	tclsh scripts/trace_compare.tcl $(TRACE_DIR)/prior/$(TRACE_RUN).log $(TRACE_DIR)/current/$(TRACE_RUN).log

# The file lists are read when the run starts, after the prior RTL has been unpacked
.PHONY: trace-run
trace-run:
	$(call trace_run,$(TRACE_FOLDER),$(TRACE_ROOT))

# SCAN SHIFT SIMULATION
# Every chain of the placed netlist shifts a pattern with scan_en high, on the kit's cell models and
# the project's SRAM model.
SCAN_MODELS := rtl/models/fakeregfile_128x64.sv

# $(call scan_shift,FOLDER,TOP,CHAIN_RECORD,SLICE_CHAIN_RECORD,NETLISTS)
scan_shift = rm -rf $(1) && SCAN_MODELS="$(SCAN_MODELS)" FLOW_HOME=$(FLOW_HOME) \
	tclsh scripts/scan_shift.tcl $(1) $(2) $(3) $(4) $(5) && \
	{ $(call netlist_sim,$(1)/files.f,scan_shift_tb,$(1)/shift.log); status=$$?; \
	  grep -iE '^SCAN|error' $(1)/shift.log | head -60; \
	  grep -q '^SCAN SHIFT PASS' $(1)/shift.log && [ $$status -eq 0 ]; }

# Each netlist is written beside its DEF
scan-shift-slice: $(SLICE_PLACED).def
	$(call scan_shift,$(CHECKS_DIR)/scan_slice,voq_slice,$(SLICE_RESULTS)/scan_chains.txt,-,$(SLICE_PLACED).v)

scan-shift-top: $(TOP_PLACED).def $(SLICE_PLACED).def
	$(call scan_shift,$(CHECKS_DIR)/scan_top,voq_top,$(TOP_RESULTS)/scan_chains.txt,\
		$(SLICE_RESULTS)/scan_chains.txt,$(TOP_PLACED).v $(SLICE_PLACED).v)

# TIMING EXCEPTIONS OF THE TOP
# Each exception of the top's constraints with the endpoints that it reaches on the routed top, in
# both modes at the slow corner with the flow's parasitics; fails where one reaches nothing.
EXCEPTIONS_DIR ?= $(CHECKS_DIR)/exceptions_top
EXCEPTIONS_SDC ?= $(PROJECT_DIR)/constraints/voq_top.sdc
EXCEPTIONS_TOP_FINAL ?= $(TOP_FINAL)
EXCEPTIONS_TOP_RESULTS ?= $(TOP_RESULTS)
EXCEPTIONS_SLICE_VIEWS ?= $(SLICE_VIEWS)

.PHONY: exceptions-top
exceptions-top: flow/scripts/top_exceptions.tcl
	mkdir -p $(EXCEPTIONS_DIR)
	for mode in func shift; do \
		EXCEPTIONS_MODE=$$mode EXCEPTIONS_SDC=$(EXCEPTIONS_SDC) \
		EXCEPTIONS_DEF=$(EXCEPTIONS_TOP_FINAL)/voq_top.def EXCEPTIONS_SPEF=$(EXCEPTIONS_TOP_RESULTS)/6_final.spef \
		EXCEPTIONS_SLICE_VIEWS=$(EXCEPTIONS_SLICE_VIEWS) EXCEPTIONS_OUT=$(EXCEPTIONS_DIR)/$$mode.txt \
		FLOW_HOME=$(FLOW_HOME) $(pnr_script) flow/scripts/top_exceptions.tcl > $(EXCEPTIONS_DIR)/$$mode.log 2>&1 \
		|| { tail -20 $(EXCEPTIONS_DIR)/$$mode.log; exit 1; }; \
		grep -E "^$$mode[ :]" $(EXCEPTIONS_DIR)/$$mode.log; \
	done

# WORST PATHS ON RECORD
# The three worst setup and hold paths of each level and revision, from the last sign-off runs and
# flat timing. The reports are read as they stand, and nothing is built.
PATH_EXCERPTS ?= runs/worst_paths.rst

.PHONY: path-excerpts
path-excerpts:
	tclsh scripts/path_excerpts.tcl $(PATH_EXCERPTS) $(BUILD)/signoff $(BUILD)/flat $(BUILD)/eco1/flat
