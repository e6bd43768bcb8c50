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

# The target check on the placed slice with settings that break a rule: a line that it cannot parse,
# one routing layer too many with a scan chain short, and for a grade's pinned outline a ceiling under
# the placed share, a ceiling over 58% and an outline that is not the slice's. Each must fail on its
# own target alone.
CHECK_TARGET_CASES := tests/cases/check_targets
CHECK_TARGET_FAULTS := $(CHECKS_DIR)/check_target_faults

# $(call check_target_case,CASE)
check_target_case = CHECK_LEVEL=voq_slice CHECK_DEF=$(SLICE_PLACED).def \
	CHECK_CONFIG=$(CHECK_TARGET_CASES)/$(1).mk CHECK_FLOW=flow/flow.mk CHECK_LEFS="$(CELL_LEFS) $(SRAM_LEF)" \
	CHECK_RTL="$(SLICE_RTL)" CHECK_OUT=$(CHECK_TARGET_FAULTS)/$(1) \
	$(pnr_script) scripts/check_targets.tcl > $(CHECK_TARGET_FAULTS)/$(1).log 2>&1

.PHONY: check-targets-faults
check-targets-faults: $(SLICE_PLACED).def
	mkdir -p $(addprefix $(CHECK_TARGET_FAULTS)/,slice_conditional slice_layers_chains grade_ceiling_low \
	  grade_ceiling_high grade_outline_moved)
	! $(call check_target_case,slice_conditional)
	grep '^check_targets: .*unparsed line: ifeq' $(CHECK_TARGET_FAULTS)/slice_conditional.log
	! $(call check_target_case,slice_layers_chains)
	grep '^MISS routing_layers ' $(CHECK_TARGET_FAULTS)/slice_layers_chains.log
	grep '^MISS chain_setting ' $(CHECK_TARGET_FAULTS)/slice_layers_chains.log
	[ `grep -c '^MISS' $(CHECK_TARGET_FAULTS)/slice_layers_chains.log` -eq 2 ]
	! $(call check_target_case,grade_ceiling_low)
	grep '^MISS utilization .*at most 50%' $(CHECK_TARGET_FAULTS)/grade_ceiling_low.log
	[ `grep -c '^MISS' $(CHECK_TARGET_FAULTS)/grade_ceiling_low.log` -eq 1 ]
	! $(call check_target_case,grade_ceiling_high)
	grep '^MISS ceiling_setting  *0.6 ' $(CHECK_TARGET_FAULTS)/grade_ceiling_high.log
	[ `grep -c '^MISS' $(CHECK_TARGET_FAULTS)/grade_ceiling_high.log` -eq 1 ]
	! $(call check_target_case,grade_outline_moved)
	grep '^MISS outline_pinned .*84.24 x 84.24 um' $(CHECK_TARGET_FAULTS)/grade_outline_moved.log
	[ `grep -c '^MISS' $(CHECK_TARGET_FAULTS)/grade_outline_moved.log` -eq 1 ]

# SLVT SHARE
slvt-share-slice: $(SLICE_PLACED).def
	tclsh scripts/slvt_share.tcl $< 32

slvt-share-top: $(TOP_PLACED).def
	tclsh scripts/slvt_share.tcl $< 32

# PORT TRACE AGAINST THE PRIOR RTL
# The present bench runs the sustained workload on the RTL of PRIOR_RTL and on the RTL of
# TRACE_CURRENT (the checkout), and every port must agree in every clk cycle. The prior RTL is the
# first that passed every testbench run. Its copy gets the repairs of the scanner's pending-credit bit
# and of the walker's start (PRIOR_REPAIRS) before the run, so that the ports may differ only where
# the checkout differs from the prior RTL by more than those repairs.
PRIOR_RTL ?= 67f8c68
PRIOR_REPAIRS ?= tests/cases/trace_compare/scan_pending_credit.patch tests/cases/trace_compare/walk_start_owns.patch
REPAIR_PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-
TRACE_CURRENT ?= $(CURDIR)
TRACE_DIR := $(FLOW_BUILD)/trace
TRACE_RUN ?= workload

# DROP MERGE AGAINST THE PRIOR RTL
# scripts/drop_merge_compare.sv runs the drop merge of the checkout beside that of PRIOR_RTL on the
# same random inputs and compares every output in every cycle. drop-merge-compare-faults applies each
# sed script of tests/cases/drop_merge to a copy of the checkout's merge and must see the compare fail.
DROP_MERGE_DIR := $(CHECKS_DIR)/drop_merge

# $(call drop_merge_compare,FOLDER,MERGE_RTL): FOLDER/prior.sv must already hold the prior merge
drop_merge_compare = verilator --binary --timing -O2 -j 4 $(TB_WARNINGS) --top-module drop_merge_compare \
	  --Mdir $(1)/obj $(TB_DIR)/voq_icg_model.sv rtl/common/voq_clock_gate.sv $(2) $(1)/prior.sv \
	  scripts/drop_merge_compare.sv > $(1)/build.log 2>&1 || { grep -A4 '%Error' $(1)/build.log | head -40; exit 1; }; \
	$(1)/obj/Vdrop_merge_compare > $(1)/run.log 2>&1; \
	grep '^DROP MERGE COMPARE' $(1)/run.log || { tail -5 $(1)/run.log; echo "drop-merge-compare: no verdict"; exit 1; }

$(DROP_MERGE_DIR)/prior.sv:
	@[ -n "$(PRIOR_RTL)" ] || { echo "drop-merge-compare: PRIOR_RTL names no commit"; exit 1; }
	mkdir -p $(@D)
	git show $(PRIOR_RTL):rtl/top/voq_drop_merge.sv | sed 's/^module voq_drop_merge\b/module voq_drop_merge_prior/' > $@
	grep -q '^module voq_drop_merge_prior\b' $@ || { rm -f $@; echo "drop-merge-compare: no merge module in $(PRIOR_RTL)"; exit 1; }

.PHONY: drop-merge-compare drop-merge-compare-faults
drop-merge-compare: $(TB_DIR)/voq_icg_model.sv $(DROP_MERGE_DIR)/prior.sv
	$(call drop_merge_compare,$(DROP_MERGE_DIR),rtl/top/voq_drop_merge.sv)
	grep -q '^DROP MERGE COMPARE PASS' $(DROP_MERGE_DIR)/run.log

drop-merge-compare-faults: $(TB_DIR)/voq_icg_model.sv $(DROP_MERGE_DIR)/prior.sv
	@for case in tests/cases/drop_merge/*.sed; do \
	  name=$$(basename $$case .sed); folder=$(DROP_MERGE_DIR)/fault_$$name; \
	  rm -rf $$folder; mkdir -p $$folder; cp $(DROP_MERGE_DIR)/prior.sv $$folder/; \
	  sed -f $$case rtl/top/voq_drop_merge.sv > $$folder/merge.sv; \
	  if cmp -s $$folder/merge.sv rtl/top/voq_drop_merge.sv; then echo "$$name: the case changes nothing"; exit 1; fi; \
	  ( $(call drop_merge_compare,$$folder,$$folder/merge.sv) ) > $$folder/verdict.txt 2>&1; \
	  if grep -q '^DROP MERGE COMPARE FAIL' $$folder/run.log; then echo "$$name: fails as it should"; \
	  else echo "$$name: the compare did not fail"; cat $$folder/verdict.txt; exit 1; fi; \
	done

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
	for repair in $(PRIOR_REPAIRS); do $(REPAIR_PATCH) -d $(TRACE_DIR)/prior < $$repair || exit 1; done
	$(MAKE) --no-print-directory trace-run TRACE_FOLDER=$(TRACE_DIR)/prior TRACE_ROOT=$(TRACE_DIR)/prior
	$(MAKE) --no-print-directory trace-run TRACE_FOLDER=$(TRACE_DIR)/current TRACE_ROOT=$(TRACE_CURRENT)
	tclsh scripts/trace_compare.tcl $(TRACE_DIR)/prior/$(TRACE_RUN).log $(TRACE_DIR)/current/$(TRACE_RUN).log

# EACH REPAIR'S SHARE
# The prior RTL with no repair and with each of PRIOR_REPAIRS alone, each against the checkout. A
# trace may differ here, but every run must end with a bench verdict and a comparable trace.
.PHONY: trace-compare-repairs
trace-compare-repairs: $(TB_DIR)/voq_icg_model.sv
	@[ -n "$(PRIOR_RTL)" ] || { echo "trace-compare-repairs: PRIOR_RTL names no commit"; exit 1; }
	rm -rf $(TRACE_DIR)/repairs
	$(MAKE) --no-print-directory trace-run TRACE_FOLDER=$(TRACE_DIR)/repairs/current TRACE_ROOT=$(TRACE_CURRENT)
	@failed=; for repair in none $(PRIOR_REPAIRS); do \
	  name=$$(basename $$repair .patch); folder=$(TRACE_DIR)/repairs/$$name; \
	  mkdir -p $$folder; git archive $(PRIOR_RTL) rtl | tar -x -C $$folder || exit 1; \
	  [ $$repair = none ] || $(REPAIR_PATCH) -d $$folder < $$repair > $$folder.patch.log || { cat $$folder.patch.log; exit 1; }; \
	  $(MAKE) --no-print-directory trace-run TRACE_FOLDER=$$folder TRACE_ROOT=$$folder > $$folder.build.log 2>&1 \
	    || { tail -5 $$folder.build.log; exit 1; }; \
	  verdict=$$(tclsh scripts/trace_compare.tcl $$folder/$(TRACE_RUN).log $(TRACE_DIR)/repairs/current/$(TRACE_RUN).log 2>&1); \
	  echo "$$verdict" | sed "s/^trace_compare:/$$name:/"; \
	  echo "$$verdict" | grep -q 'cycles identical at every port$$\|first difference at cycle\|then the [a-z]* run ends$$' \
	    || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "trace-compare-repairs: not compared:$$failed"; exit 1; fi

# The file lists are read when the run starts, after the prior RTL has been unpacked
.PHONY: trace-run
trace-run:
	$(call trace_run,$(TRACE_FOLDER),$(TRACE_ROOT))

# SCAN SHIFT SIMULATION
# Every chain of the placed top and the routed slice shifts a pattern with scan_en high, on the kit's cell models and
# the project's SRAM model.
SCAN_MODELS := rtl/models/fakeregfile_128x64.sv

# $(call scan_shift,FOLDER,TOP,CHAIN_RECORD,SLICE_CHAIN_RECORD,NETLISTS)
scan_shift = rm -rf $(1) && SCAN_MODELS="$(SCAN_MODELS)" FLOW_HOME=$(FLOW_HOME) \
	tclsh scripts/scan_shift.tcl $(1) $(2) $(3) $(4) $(5) && \
	{ $(call netlist_sim,$(1)/files.f,scan_shift_tb,$(1)/shift.log); status=$$?; \
	  grep -iE '^SCAN|error' $(1)/shift.log | head -60; \
	  grep -q '^SCAN SHIFT PASS' $(1)/shift.log && [ $$status -eq 0 ]; }

# Each netlist is written beside its DEF. The slice's chains are walked again after its clock tree,
# so the routed slice is simulated with the record of that stage.
scan-shift-slice: $(SLICE_FINAL)/voq_slice.gds
	$(call scan_shift,$(CHECKS_DIR)/scan_slice,voq_slice,$(SLICE_RESULTS)/scan_chains.txt,-,$(SLICE_FINAL)/voq_slice.v)

scan-shift-top: $(TOP_PLACED).def $(SLICE_FINAL)/voq_slice.gds
	$(call scan_shift,$(CHECKS_DIR)/scan_top,voq_top,$(TOP_RESULTS)/scan_chains.txt,\
		$(SLICE_RESULTS)/scan_chains.txt,$(TOP_PLACED).v $(SLICE_FINAL)/voq_slice.v)

# TIMING EXCEPTIONS OF THE TOP
# Each exception of the top's constraints with the endpoints that it reaches on the routed top, in
# both modes at the slow corner with the flow's parasitics; fails where one reaches nothing.
EXCEPTIONS_DIR ?= $(CHECKS_DIR)/exceptions_top
EXCEPTIONS_SDC ?= $(PROJECT_DIR)/$(TOP_SDC)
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
# The three worst setup and hold paths of each level and revision of the 900 MHz part and of the
# 1000 MHz grade, from the last sign-off runs and flat timing. The reports are read as they stand, and nothing is built.
PATH_EXCERPTS ?= runs/worst_paths.rst

.PHONY: path-excerpts
path-excerpts:
	tclsh scripts/path_excerpts.tcl $(PATH_EXCERPTS) $(BUILD)/signoff base=$(BUILD)/flat eco1=$(BUILD)/eco1/flat \
	  eco2=$(BUILD)/eco2/flat g1000=$(BUILD)/g1000/flat

# HOLD BUFFERS OF THE ROUTED SLICE
# Hold repair's buffers in the routed base slice, by what they feed, at most 700. The stage logs of the
# same build must name at least as many as the layout holds; HOLD_BUFFERS_LOGS= leaves them out.
HOLD_BUFFERS_DEF ?= $(SLICE_FINAL)/voq_slice.def
HOLD_BUFFERS_LIMIT ?= 700
HOLD_BUFFERS_LOGS ?= $(abspath $(dir $(HOLD_BUFFERS_DEF))../logs/asap7/voq_slice/base)

.PHONY: hold-buffers-slice hold-buffers-faults sram-clock-energy sram-clock-energy-eco1 sram-clock-energy-faults \
	clock-arrivals-slice
hold-buffers-slice:
	tclsh scripts/hold_buffers.tcl $(HOLD_BUFFERS_DEF) $(HOLD_BUFFERS_LIMIT) $(HOLD_BUFFERS_LOGS)

# The case layout holds six hold buffers, one chain of two among them. It passes at a limit of six with
# the breakdown on record, and fails at five, cut short inside its nets, and beside a stage log that
# names only four.
HOLD_BUFFER_CASES := tests/cases/hold_buffers
HOLD_BUFFER_FAULTS := $(CHECKS_DIR)/hold_buffer_faults

hold-buffers-faults:
	mkdir -p $(HOLD_BUFFER_FAULTS)
	tclsh scripts/hold_buffers.tcl $(HOLD_BUFFER_CASES)/too_many.def 6 > $(HOLD_BUFFER_FAULTS)/at_6.log
	diff $(HOLD_BUFFER_CASES)/too_many_at_6.txt $(HOLD_BUFFER_FAULTS)/at_6.log
	! tclsh scripts/hold_buffers.tcl $(HOLD_BUFFER_CASES)/too_many.def 5 > $(HOLD_BUFFER_FAULTS)/at_5.log
	grep -x 'hold_buffers: MISS (6 over 5)' $(HOLD_BUFFER_FAULTS)/at_5.log
	! tclsh scripts/hold_buffers.tcl $(HOLD_BUFFER_CASES)/truncated.def 100 > $(HOLD_BUFFER_FAULTS)/truncated.log
	grep 'no complete NETS section' $(HOLD_BUFFER_FAULTS)/truncated.log
	! tclsh scripts/hold_buffers.tcl $(HOLD_BUFFER_CASES)/too_many.def 100 $(HOLD_BUFFER_CASES)/short.log \
		> $(HOLD_BUFFER_FAULTS)/short_log.log
	grep 'the stage logs name only 4' $(HOLD_BUFFER_FAULTS)/short_log.log

# REGISTER PLACES
# The flops of a routed layout by unit and register: count, mean place and how many lie in the strip
# along the south edge, where the slice's pins are
REGISTER_PLACES_DEF ?= $(SLICE_FINAL)/voq_slice.def
REGISTER_PLACES_STRIP ?= 8

.PHONY: register-places
register-places:
	tclsh scripts/register_places.tcl $(REGISTER_PLACES_DEF) $(REGISTER_PLACES_STRIP)

# SRAM CLOCK ENERGY
# Each SRAM's power and the slice's, and the top's own power and its slices', from the instance tables
# of the sign-off power check of one revision (base or eco1)
SRAM_POWER_RUNS ?= $(BUILD)/signoff
SRAM_POWER_REVISION ?= base
SRAM_POWER_DIR ?= $(CHECKS_DIR)/sram_power
sram_power_suffix = $(if $(filter eco1 g1000,$(SRAM_POWER_REVISION)),_$(SRAM_POWER_REVISION))

# $(call sram_power,LEVEL,RUN_FOLDERS) writes the table of the first run folder into SRAM_POWER_DIR and shows it
sram_power = tclsh scripts/sram_power.tcl $(1) $(2) > $(SRAM_POWER_DIR)/$(notdir $(firstword $(2))).txt \
	|| { cat $(SRAM_POWER_DIR)/$(notdir $(firstword $(2))).txt; exit 1; }; \
	cat $(SRAM_POWER_DIR)/$(notdir $(firstword $(2))).txt

sram-clock-energy:
	@case "$(SRAM_POWER_REVISION)" in base|eco1|g1000) ;; *) echo "sram-clock-energy: no revision $(SRAM_POWER_REVISION)"; exit 1;; esac
	mkdir -p $(SRAM_POWER_DIR)
	$(call sram_power,slice,$(SRAM_POWER_RUNS)/voq_slice$(sram_power_suffix))
	$(call sram_power,top,$(SRAM_POWER_RUNS)/voq_top$(sram_power_suffix) $(SRAM_POWER_RUNS)/voq_slice$(sram_power_suffix))

sram-clock-energy-eco1:
	$(MAKE) --no-print-directory sram-clock-energy SRAM_POWER_REVISION=eco1

# A run folder whose table lacks the total column, and one without a table, must fail
SRAM_POWER_FAULTS := $(SRAM_POWER_DIR)/faults

sram-clock-energy-faults:
	rm -rf $(SRAM_POWER_FAULTS) && mkdir -p $(SRAM_POWER_FAULTS)/column/power $(SRAM_POWER_FAULTS)/missing
	printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\nu_qa.u_macro\tfakeregfile_128x64\t0.0048\t0.0\t0.0001\n' \
		> $(SRAM_POWER_FAULTS)/column/power/instances.tsv
	! tclsh scripts/sram_power.tcl slice $(SRAM_POWER_FAULTS)/column > $(SRAM_POWER_FAULTS)/column.log
	grep 'has no column total_w' $(SRAM_POWER_FAULTS)/column.log
	! tclsh scripts/sram_power.tcl slice $(SRAM_POWER_FAULTS)/missing > $(SRAM_POWER_FAULTS)/missing.log
	grep 'cannot read' $(SRAM_POWER_FAULTS)/missing.log

# SRAM CLOCK ARRIVALS
# The clock arrival at each SRAM clock pin of the routed slice, with its path from the clock port and
# any clock gate on it, against the registers' mean, at the slow and the fast corner
CLOCK_ARRIVALS_RESULTS ?= $(SLICE_RESULTS)
CLOCK_ARRIVALS_MODE ?= func
CLOCK_ARRIVALS_DIR := $(CHECKS_DIR)/clock_arrivals

clock-arrivals-slice:
	mkdir -p $(CLOCK_ARRIVALS_DIR)
	for corner in slow fast; do \
		ARRIVALS_CORNER=$$corner ARRIVALS_MODE=$(CLOCK_ARRIVALS_MODE) ARRIVALS_DB=$(CLOCK_ARRIVALS_RESULTS)/6_final.odb \
		ARRIVALS_SPEF=$(CLOCK_ARRIVALS_RESULTS)/6_final.spef ARRIVALS_SDC=$(PROJECT_DIR)/$(SLICE_SDC) \
		ARRIVALS_OUT=$(CLOCK_ARRIVALS_DIR)/$$corner.txt FLOW_HOME=$(FLOW_HOME) \
		$(pnr_script) scripts/clock_arrivals.tcl > $(CLOCK_ARRIVALS_DIR)/$$corner.log 2>&1 \
		|| { tail -20 $(CLOCK_ARRIVALS_DIR)/$$corner.log; exit 1; }; \
		grep -v '^  path' $(CLOCK_ARRIVALS_DIR)/$$corner.txt; \
	done

# WALK LOOP
# The setup slack of the walk loop at the slow corner on the routed slice: bank read data to the next
# bank's read address, read enable and read clock gate. walk-loop times the base slice, the eco2 slice,
# which carries ECO 1's walk priority, and the 1000 MHz grade's slice, which carries it too and aims at
# WALK_LOOP_AIM_PS of slack; walk-loop-one times the slice of WALK_LOOP_RESULTS alone.
WALK_LOOP_RESULTS ?= $(SLICE_RESULTS)
WALK_LOOP_DIR ?= $(CHECKS_DIR)/walk_loop
WALK_LOOP_AIM_PS ?= 0
G1000_WALK_LOOP_AIM_PS ?= 30

.PHONY: walk-loop walk-loop-one
walk-loop-one:
	mkdir -p $(WALK_LOOP_DIR)
	WALK_DB=$(WALK_LOOP_RESULTS)/6_final.odb WALK_SPEF=$(WALK_LOOP_RESULTS)/6_final.spef \
		WALK_SDC=$(PROJECT_DIR)/$(SLICE_SDC) WALK_AIM_PS=$(WALK_LOOP_AIM_PS) FLOW_HOME=$(FLOW_HOME) \
		$(pnr_script) scripts/walk_loop.tcl > $(WALK_LOOP_DIR)/walk_loop.log 2>&1 \
		|| { tail -20 $(WALK_LOOP_DIR)/walk_loop.log; exit 1; }
	grep '^walk_loop' $(WALK_LOOP_DIR)/walk_loop.log

walk-loop:
	@echo "walk-loop: base"; $(MAKE) --no-print-directory walk-loop-one
	@echo "walk-loop: eco2"; $(MAKE) --no-print-directory walk-loop-one WALK_LOOP_RESULTS=$(ECO2_RESULTS) \
	  WALK_LOOP_DIR=$(abspath $(ECO2_DIR))/walk_loop
	@echo "walk-loop: g1000"; $(MAKE) --no-print-directory g1000-walk-loop-one WALK_LOOP_AIM_PS=$(G1000_WALK_LOOP_AIM_PS)

# SLICE PORT BUDGETS
# The top's side of every slice pin on the routed hierarchy, timed flat as flat timing times it, in the
# functional mode at the slow and the fast corner, group by group against the slice's budgets in its
# constraints and its sign-off configuration, which must agree. port-budgets writes the table with the
# figures that PORT_BUDGET_MARGIN_PS above the top's side gives; check-port-budgets fails where the top
# takes more than a budget, or leaves less than PORT_BUDGET_KEPT_MARGIN_PS of it, which a rebuild of
# the top could take.
PORT_BUDGET_DIR ?= $(CHECKS_DIR)/port_budgets
PORT_BUDGET_TOP_FINAL ?= $(TOP_FINAL)
PORT_BUDGET_TOP_RESULTS ?= $(TOP_RESULTS)
PORT_BUDGET_SLICE_FINAL ?= $(SLICE_FINAL)
PORT_BUDGET_SLICE_RESULTS ?= $(SLICE_RESULTS)
PORT_BUDGET_MARGIN_PS ?= 60
PORT_BUDGET_KEPT_MARGIN_PS ?= 40
PORT_BUDGET_CORNERS := slow fast
PORT_BUDGET_SLICE_TOML ?= signoff/voq_slice_budgets.toml
PORT_BUDGET_FILES = $(SLICE_SDC) $(PORT_BUDGET_SLICE_TOML) $(PORT_BUDGET_MARGIN_PS) \
	$(PORT_BUDGET_KEPT_MARGIN_PS) $(PORT_BUDGET_DIR)/table.rst

# $(call port_budget_measure,OUT_DIR) times the hierarchy at each corner, one session each
port_budget_measure = mkdir -p $(1) && for corner in $(PORT_BUDGET_CORNERS); do \
	PORT_BUDGET_CORNER=$$corner PORT_BUDGET_MODE=func PORT_BUDGET_SDC=$(PROJECT_DIR)/$(TOP_SDC) \
	PORT_BUDGET_SLICE_NETLIST=$(PORT_BUDGET_SLICE_FINAL)/voq_slice.v PORT_BUDGET_SLICE_SPEF=$(PORT_BUDGET_SLICE_RESULTS)/6_final.spef \
	PORT_BUDGET_TOP_NETLIST=$(PORT_BUDGET_TOP_FINAL)/voq_top.v PORT_BUDGET_TOP_SPEF=$(PORT_BUDGET_TOP_RESULTS)/6_final.spef \
	PORT_BUDGET_OUT=$(1)/$$corner.txt FLOW_HOME=$(FLOW_HOME) \
	$(pnr_script) scripts/port_budgets.tcl > $(1)/$$corner.log 2>&1 || { tail -20 $(1)/$$corner.log; exit 1; }; \
	done

.PHONY: port-budgets check-port-budgets check-port-budgets-faults eco1-check-port-budgets

port-budgets: $(PORT_BUDGET_TOP_FINAL)/voq_top.gds $(PORT_BUDGET_SLICE_FINAL)/voq_slice.gds scripts/port_budgets.tcl
	$(call port_budget_measure,$(PORT_BUDGET_DIR))
	tclsh scripts/check_port_budgets.tcl $(PORT_BUDGET_FILES) table $(foreach corner,$(PORT_BUDGET_CORNERS),$(PORT_BUDGET_DIR)/$(corner).txt)

check-port-budgets: $(PORT_BUDGET_TOP_FINAL)/voq_top.gds $(PORT_BUDGET_SLICE_FINAL)/voq_slice.gds scripts/port_budgets.tcl
	$(call port_budget_measure,$(PORT_BUDGET_DIR))
	tclsh scripts/check_port_budgets.tcl $(PORT_BUDGET_FILES) check $(foreach corner,$(PORT_BUDGET_CORNERS),$(PORT_BUDGET_DIR)/$(corner).txt)

# The eco1 top is the frozen top with eight eco1 slices
eco1-check-port-budgets:
	$(MAKE) --no-print-directory check-port-budgets PORT_BUDGET_DIR=$(abspath $(ECO1_DIR))/port_budgets \
	  PORT_BUDGET_TOP_FINAL=$(ECO1_TOP_FINAL) PORT_BUDGET_TOP_RESULTS=$(ECO1_TOP_RESULTS) \
	  PORT_BUDGET_SLICE_FINAL=$(ECO1_FINAL) PORT_BUDGET_SLICE_RESULTS=$(ECO1_RESULTS)

# The case budgets and measurements have one pin of each port, on one slice at one corner. Within
# budget they pass; with desc_data over its budget, or ret_ready within it by 30 ps, the check fails on
# that group alone, and with the two budget files apart, or a group unmeasured, it fails before it
# judges.
PORT_BUDGET_CASES := tests/cases/port_budgets
PORT_BUDGET_FAULTS := $(CHECKS_DIR)/port_budget_faults
port_budget_case = tclsh scripts/check_port_budgets.tcl $(PORT_BUDGET_CASES)/$(1) $(PORT_BUDGET_CASES)/$(2) 60 40 \
	$(PORT_BUDGET_FAULTS)/table.rst check $(PORT_BUDGET_CASES)/$(3) > $(PORT_BUDGET_FAULTS)/$(4).log 2>&1

check-port-budgets-faults:
	mkdir -p $(PORT_BUDGET_FAULTS)
	$(call port_budget_case,budgets.sdc,budgets.toml,within.txt,within) || { cat $(PORT_BUDGET_FAULTS)/within.log; exit 1; }
	! $(call port_budget_case,budgets.sdc,budgets.toml,desc_data_over.txt,over)
	grep '^OVER ``desc_data``: top side 702.0 ps' $(PORT_BUDGET_FAULTS)/over.log
	[ `grep -c '^OVER' $(PORT_BUDGET_FAULTS)/over.log` -eq 1 ]
	! $(call port_budget_case,budgets.sdc,budgets.toml,ret_ready_thin.txt,thin)
	grep '^THIN ``ret_ready``: top side 360.0 ps at u_slice_0/ret_ready slow keeps 30.0 ps' $(PORT_BUDGET_FAULTS)/thin.log
	[ `grep -c '^THIN\|^OVER' $(PORT_BUDGET_FAULTS)/thin.log` -eq 1 ]
	! $(call port_budget_case,budgets.sdc,apart.toml,within.txt,apart)
	grep 'reg_ack: tests/cases/port_budgets/budgets.sdc gives 620 ps, tests/cases/port_budgets/apart.toml gives 560.0 ps' \
		$(PORT_BUDGET_FAULTS)/apart.log
	! $(call port_budget_case,budgets.sdc,budgets.toml,no_drop_ready.txt,unmeasured)
	grep 'the budget of ``drop_ready`` matches no measured pin' $(PORT_BUDGET_FAULTS)/unmeasured.log

# SPARE CELLS
# Each revision's spares of the slice by kind, island and place, and which are used, from its routed
# DEF. The check fails on a floating spare input, on fewer islands or kinds than the configuration's
# rule, on a resized spare gate, on a spare flop off the clock port's ungated leaves, on a spare that a
# later revision moved, resized or removed, and on a used spare in a revision of SPARE_FREE. A revision
# written NAME?=DEF is listed only where its DEF exists.
SPARE_DIR := $(CHECKS_DIR)/spare_cells
SPARE_REVISIONS ?= base=$(SLICE_FINAL)/voq_slice.def eco1=$(ECO1_FINAL)/voq_slice.def \
	eco2?=$(BUILD)/eco2/voq_slice/final/voq_slice.def
SPARE_FREE ?= base eco1
SPARE_TOP_REVISIONS ?= base=$(TOP_FINAL)/voq_top.def

# $(call spare_cells,CONFIG,FREE_REVISIONS,REVISIONS,LOG)
spare_cells = mkdir -p $(dir $(4)) && tclsh scripts/spare_cells.tcl $(1) "$(CELL_LEFS)" "$(2)" $(3) > $(4); \
	status=$$?; grep -vE '^    ' $(4); exit $$status

.PHONY: spare-cells spare-cells-top spare-cells-faults
spare-cells:
	$(call spare_cells,$(SLICE_CONFIG),$(SPARE_FREE),$(SPARE_REVISIONS),$(SPARE_DIR)/slice.txt)

spare-cells-top:
	$(call spare_cells,$(TOP_CONFIG),base,$(SPARE_TOP_REVISIONS),$(SPARE_DIR)/top.txt)

# The placed slice passes. Copies of it with one spare input taken off its tie, with island 3 removed,
# as a later revision with one spare moved, with one spare input on the clock net, with a spare flop's
# clock on scan_en, with one spare gate resized, and cut short in its nets must each fail with its
# message, and so must a revision whose DEF is missing.
SPARE_CASES := tests/cases/spare_cells
SPARE_FAULTS := $(SPARE_DIR)/faults
spare_case = tclsh scripts/spare_cells.tcl $(SLICE_CONFIG) "$(CELL_LEFS)" base $(1) > $(SPARE_FAULTS)/$(2).log 2>&1

spare-cells-faults: $(SLICE_PLACED).def
	mkdir -p $(SPARE_FAULTS)
	$(call spare_case,base=$<,placed) || { tail -20 $(SPARE_FAULTS)/placed.log; exit 1; }
	tclsh $(SPARE_CASES)/edit_def.tcl float spare_1_AND5x1_0 C $< $(SPARE_FAULTS)/float.def
	! $(call spare_case,base=$(SPARE_FAULTS)/float.def,float)
	grep -x 'FAULT base: spare_1_AND5x1_0 input C on no net' $(SPARE_FAULTS)/float.log
	tclsh $(SPARE_CASES)/edit_def.tcl drop 3 $< $(SPARE_FAULTS)/drop.def
	! $(call spare_case,base=$(SPARE_FAULTS)/drop.def,drop)
	grep -x 'FAULT base: island 3 has no spare, 6 islands are set' $(SPARE_FAULTS)/drop.log
	tclsh $(SPARE_CASES)/edit_def.tcl move spare_4_OR5x1_0 $< $(SPARE_FAULTS)/move.def
	! $(call spare_case,base=$< later=$(SPARE_FAULTS)/move.def,move)
	grep '^FAULT later: spare_4_OR5x1_0 moved' $(SPARE_FAULTS)/move.log
	tclsh $(SPARE_CASES)/edit_def.tcl join spare_2_INVx1_0 A clk $< $(SPARE_FAULTS)/join.def
	! $(call spare_case,base=$(SPARE_FAULTS)/join.def,join)
	grep -x 'FAULT base: spare_2_INVx1_0 is used (used, A on clk), where every spare must be free' $(SPARE_FAULTS)/join.log
	tclsh $(SPARE_CASES)/edit_def.tcl join spare_0_SDFHx1_0 CLK scan_en $< $(SPARE_FAULTS)/clock.def
	! $(call spare_case,base=$(SPARE_FAULTS)/clock.def,clock)
	grep -x 'FAULT base: spare_0_SDFHx1_0 takes its clock from port scan_en, not from the port clk ungated' \
		$(SPARE_FAULTS)/clock.log
	tclsh $(SPARE_CASES)/edit_def.tcl resize spare_0_OR2x2_0 OR2x4_ASAP7_75t_L $< $(SPARE_FAULTS)/resize.def
	! $(call spare_case,base=$(SPARE_FAULTS)/resize.def,resize)
	grep -x 'FAULT base: spare_0_OR2x2_0 was resized to OR2x4_ASAP7_75t_L' $(SPARE_FAULTS)/resize.log
	tclsh $(SPARE_CASES)/edit_def.tcl cut $< $(SPARE_FAULTS)/cut.def
	! $(call spare_case,base=$(SPARE_FAULTS)/cut.def,cut)
	grep -x 'spare_cells: base: no complete NETS section in $(SPARE_FAULTS)/cut.def' $(SPARE_FAULTS)/cut.log
	! $(call spare_case,base=$(SPARE_FAULTS)/absent.def,absent)
	grep -x 'spare_cells: base: cannot read $(SPARE_FAULTS)/absent.def' $(SPARE_FAULTS)/absent.log

# LAYOUTS OF THE 900 MHZ PART
# The final DEF and netlist of each of the six 900 MHz configurations stand byte for byte as in the
# record run R11r, whose SHA-256 sums runs/layout_checksums_900.txt holds (written by
# layout-checksums from R11r's build). check-layout-checksums fails on a changed or missing file, and
# check-layout-checksums-faults sees it fail on a list with one sum altered.
LAYOUT_CHECKSUMS := runs/layout_checksums_900.txt
LAYOUT_FILES_900 := voq_slice/final/voq_slice.def voq_slice/final/voq_slice.v voq_top/final/voq_top.def \
	voq_top/final/voq_top.v eco1/voq_slice/final/voq_slice.def eco1/voq_slice/final/voq_slice.v \
	eco1/voq_top/final/voq_top.def eco1/voq_top/final/voq_top.v eco2/voq_slice/final/voq_slice.def \
	eco2/voq_slice/final/voq_slice.v eco2/voq_top/final/voq_top.def eco2/voq_top/final/voq_top.v

.PHONY: layout-checksums check-layout-checksums check-layout-checksums-faults
layout-checksums:
	cd $(BUILD) && sha256sum $(LAYOUT_FILES_900) > $(PROJECT_DIR)/$(LAYOUT_CHECKSUMS)

check-layout-checksums:
	cd $(BUILD) && sha256sum --check --strict $(PROJECT_DIR)/$(LAYOUT_CHECKSUMS)

check-layout-checksums-faults:
	mkdir -p $(CHECKS_DIR)/layout_checksums
	sed '1s/^./0/;1s/^00/10/' $(LAYOUT_CHECKSUMS) > $(CHECKS_DIR)/layout_checksums/altered.txt
	! cmp -s $(LAYOUT_CHECKSUMS) $(CHECKS_DIR)/layout_checksums/altered.txt
	cd $(BUILD) && ! sha256sum --check --strict $(CHECKS_DIR)/layout_checksums/altered.txt \
	  > $(CHECKS_DIR)/layout_checksums/altered.log 2>&1
	grep -x 'voq_slice/final/voq_slice.def: FAILED' $(CHECKS_DIR)/layout_checksums/altered.log

# GDS OF THE 900 MHZ PART
# A GDS stream carries the times at which it was written, so scripts/gds_checksum.py hashes each with
# those dates zeroed. runs/gds_checksums_900.txt holds the sums that gds-checksums gave on the build of
# the record run R11r. check-gds-checksums-faults sees the check pass on a copy
# of the slice's GDS with new dates and fail on one with a single coordinate moved.
GDS_CHECKSUMS := runs/gds_checksums_900.txt
GDS_FILES_900 := $(filter %.gds,$(subst .def,.gds,$(LAYOUT_FILES_900)))
GDS_FAULTS := $(CHECKS_DIR)/gds_checksums

.PHONY: gds-checksums check-gds-checksums check-gds-checksums-faults
gds-checksums:
	cd $(BUILD) && python3 $(PROJECT_DIR)/scripts/gds_checksum.py $(GDS_FILES_900) > $(PROJECT_DIR)/$(GDS_CHECKSUMS)

check-gds-checksums:
	cd $(BUILD) && python3 $(PROJECT_DIR)/scripts/gds_checksum.py --check $(PROJECT_DIR)/$(GDS_CHECKSUMS)

check-gds-checksums-faults:
	rm -rf $(GDS_FAULTS) && mkdir -p $(GDS_FAULTS)/dated/voq_slice/final $(GDS_FAULTS)/moved/voq_slice/final
	grep '  voq_slice/final/voq_slice.gds$$' $(GDS_CHECKSUMS) > $(GDS_FAULTS)/slice.txt
	python3 tests/cases/gds_checksums/edit_gds.py dates $(BUILD)/voq_slice/final/voq_slice.gds \
	  $(GDS_FAULTS)/dated/voq_slice/final/voq_slice.gds
	python3 tests/cases/gds_checksums/edit_gds.py coordinate $(BUILD)/voq_slice/final/voq_slice.gds \
	  $(GDS_FAULTS)/moved/voq_slice/final/voq_slice.gds
	! cmp -s $(BUILD)/voq_slice/final/voq_slice.gds $(GDS_FAULTS)/dated/voq_slice/final/voq_slice.gds
	cd $(GDS_FAULTS)/dated && python3 $(PROJECT_DIR)/scripts/gds_checksum.py --check ../slice.txt
	cd $(GDS_FAULTS)/moved && ! python3 $(PROJECT_DIR)/scripts/gds_checksum.py --check ../slice.txt > ../moved.log
	grep -x 'voq_slice/final/voq_slice.gds: FAILED' $(GDS_FAULTS)/moved.log
