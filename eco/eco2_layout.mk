# ECO 2 IN METAL
# The change is built from the spare cells of eco1's routed slice and routed in metal only. eco1's
# routed database is the start, and its cells and places are the released base layers.
ECO2_DIR ?= $(BUILD)/eco2
ECO2_SLICE_NETLIST ?= $(ECO2_DIR)/voq_slice/synth/voq_slice.v
ECO2_SLICE_DIR = $(abspath $(ECO2_DIR))/voq_slice
ECO2_RESULTS = $(ECO2_SLICE_DIR)/results/asap7/voq_slice/base
ECO2_REPORTS = $(ECO2_SLICE_DIR)/reports/asap7/voq_slice/base
ECO2_LOGS = $(ECO2_SLICE_DIR)/logs/asap7/voq_slice/base
ECO2_FINAL = $(ECO2_SLICE_DIR)/final
eco2_orfs = $(orfs) DESIGN_CONFIG=$(PROJECT_DIR)/$(SLICE_CONFIG) WORK_HOME=$(ECO2_SLICE_DIR) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO2_SLICE_NETLIST))

# The stage's own timing must keep at least the gap between the flow's timing and the sign-off's
# that the base showed: the most by which the flow's slack exceeded the sign-off's on its worst
# endpoints, setup at SS and hold at SS and FF (ps, runs HM1 to HM9). A metal change can neither
# resize nor buffer, so a path under it stops the stage.
ECO2_MIN_SETUP_PS ?= 4.4
ECO2_MIN_HOLD_PS ?= 1.8

.PHONY: eco2-layout eco2-views eco2-top eco2-layout-faults

# $(call eco2_layout,START_DATABASE,CHANGE,RESULTS,REPORTS,SETUP_FLOOR,HOLD_FLOOR)
eco2_layout = ECO_BASE_DB=$(1) ECO_BASE_SPEF=$(ECO1_RESULTS)/6_final.spef ECO_BASE_NETLIST=$(SLICE_NETLIST) \
	ECO_CHANGE=$(PROJECT_DIR)/$(2) ECO_SDC=$(PROJECT_DIR)/constraints/voq_slice.sdc ECO_RESULTS=$(3) \
	ECO_REPORTS=$(4) ECO_MIN_SETUP_PS=$(5) ECO_MIN_HOLD_PS=$(6) FLOW_HOME=$(FLOW_HOME) \
	$(pnr_script) eco/eco2_layout.tcl

$(ECO2_RESULTS)/6_1_fill.odb: $(ECO1_RESULTS)/6_final.odb $(SLICE_NETLIST) eco/eco2_layout.tcl \
		eco/eco2_change.tcl flow/scripts/slow_fast_libraries.tcl constraints/voq_slice.sdc
	rm -rf $(ECO2_RESULTS) $(ECO2_REPORTS)
	mkdir -p $(ECO2_RESULTS) $(ECO2_REPORTS) $(ECO2_LOGS)
	cp $(ECO1_RESULTS)/5_route.sdc $(ECO1_RESULTS)/6_1_fill.sdc $(ECO2_RESULTS)/
	$(call eco2_layout,$(ECO1_RESULTS)/6_final.odb,eco/eco2_change.tcl,$(ECO2_RESULTS),$(ECO2_REPORTS),$(ECO2_MIN_SETUP_PS),$(ECO2_MIN_HOLD_PS)) \
	  > $(ECO2_LOGS)/eco2_layout.log 2>&1 || { tail -30 $(ECO2_LOGS)/eco2_layout.log; exit 1; }

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/6_1_fill.odb $(ECO2_SLICE_NETLIST)
	$(eco2_orfs) do-6_final.sdc do-6_report do-gds

$(ECO2_FINAL)/voq_slice.gds: $(ECO2_RESULTS)/6_final.gds
	$(call final_copy,$(ECO2_RESULTS),$(ECO2_FINAL),voq_slice)

eco2-layout: $(ECO2_FINAL)/voq_slice.gds

# Views of the changed slice, as the base's are written
ECO2_VIEWS = $(ECO2_SLICE_DIR)/views

$(ECO2_VIEWS)/voq_slice.lef: $(ECO2_RESULTS)/6_final.gds flow/scripts/slice_abstract.tcl flow/scripts/corner_libraries.tcl
	$(call slice_views,$(ECO2_RESULTS)/6_final.odb,$(ECO2_VIEWS),$(ECO2_RESULTS)/6_final.spef)

eco2-views: $(ECO2_VIEWS)/voq_slice.lef

# TOP
# The base top's routed database as it stands, with its GDS merged again with the changed slice's
ECO2_TOP_DIR = $(abspath $(ECO2_DIR))/voq_top
ECO2_TOP_RESULTS = $(ECO2_TOP_DIR)/results/asap7/voq_top/base
ECO2_TOP_FINAL = $(ECO2_TOP_DIR)/final
eco2_top_orfs = $(orfs) DESIGN_CONFIG=$(PROJECT_DIR)/$(TOP_CONFIG) WORK_HOME=$(ECO2_TOP_DIR) \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) SLICE_ABSTRACT=$(ECO2_VIEWS) SLICE_GDS=$(ECO2_FINAL)/voq_slice.gds

$(ECO2_TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(ECO2_FINAL)/voq_slice.gds $(ECO2_VIEWS)/voq_slice.lef
	rm -rf $(ECO2_TOP_RESULTS)
	mkdir -p $(ECO2_TOP_RESULTS) $(ECO2_TOP_DIR)/logs/asap7/voq_top/base $(ECO2_TOP_DIR)/reports/asap7/voq_top/base
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc \
	  $(TOP_RESULTS)/6_final.spef $(ECO2_TOP_RESULTS)/
	$(eco2_top_orfs) do-gds

$(ECO2_TOP_FINAL)/voq_top.gds: $(ECO2_TOP_RESULTS)/6_final.gds
	$(call final_copy,$(ECO2_TOP_RESULTS),$(ECO2_TOP_FINAL),voq_top)

eco2-top: $(ECO2_TOP_FINAL)/voq_top.gds

# STAGE FAULTS
# The stage must stop when the change needs a kind that no free spare supplies (a change with one
# gate of a kind that the spares lack), and when a path through the change keeps less than its floor
# (the real change with a hold floor that no path reaches). Each case passes only on the stage's own
# message.
ECO2_FAULT_DIR = $(abspath $(ECO2_DIR))/layout_faults

eco2-layout-faults: $(ECO1_RESULTS)/6_final.odb $(ECO1_SLICE_NETLIST) eco/eco2_layout.tcl eco/eco2_change.tcl \
		tests/cases/eco2_layout/missing_kind.tcl
	rm -rf $(ECO2_FAULT_DIR)
	mkdir -p $(ECO2_FAULT_DIR)/kind $(ECO2_FAULT_DIR)/floor
	! $(call eco2_layout,$(ECO1_RESULTS)/6_final.odb,tests/cases/eco2_layout/missing_kind.tcl,$(ECO2_FAULT_DIR)/kind,$(ECO2_FAULT_DIR)/kind,$(ECO2_MIN_SETUP_PS),$(ECO2_MIN_HOLD_PS)) \
	  > $(ECO2_FAULT_DIR)/kind.log 2>&1
	grep 'cell majority needs a spare of kind MAJ, and none is free' $(ECO2_FAULT_DIR)/kind.log
	! $(call eco2_layout,$(ECO1_RESULTS)/6_final.odb,eco/eco2_change.tcl,$(ECO2_FAULT_DIR)/floor,$(ECO2_FAULT_DIR)/floor,$(ECO2_MIN_SETUP_PS),500) \
	  > $(ECO2_FAULT_DIR)/floor.log 2>&1
	grep 'a path through the change keeps .* under the floors' $(ECO2_FAULT_DIR)/floor.log

# EQUIVALENCE OF THE CHANGED LAYOUT
# The routed eco2 slice against the patched RTL, with scan_en held low and the scan outputs taken off.
# The hold bit is a spare flop under its own name, which only a reset relates to the RTL's register,
# so the proof starts from one clock of rst_n low.
ECO2_EQUIV_LAYOUT = $(ECO2_DIR)/voq_slice/equivalence_layout

.PHONY: eco2-equiv-layout eco2-flat-timing eco2-scan-shift eco2-check-port-budgets

eco2-equiv-layout: $(ECO2_FINAL)/voq_slice.gds $(ECO2_SLICE_NETLIST)
	$(call scan_reference,$(ECO2_EQUIV_LAYOUT)/reference,$(addprefix $(ECO2_DIR)/,$(SLICE_RTL)))
	EQUIVALENCE_RESET=rst_n $(call equivalence_job,$(ECO2_EQUIV_LAYOUT),voq_slice $(ECO2_EQUIV_LAYOUT)/reference \
	  $(ECO2_DIR)/voq_slice/synth/stages $(ECO2_FINAL)/voq_slice.v scan_out $(EQUIVALENCE_LIBS) $(SRAM_LIB))
	$(call equivalence,$(shell realpath -m $(ECO2_EQUIV_LAYOUT)))

# OWN CHECKS OF THE ECO 2 REVISION
# Flat timing of the frozen top with eight changed slices, a scan shift through the changed slice's
# chains, whose spare flop now holds the bit, and the port budgets of the eco2 hierarchy
eco2-flat-timing: $(ECO2_TOP_FINAL)/voq_top.gds
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(abspath $(ECO2_DIR))/flat FLAT_TOP_FINAL=$(ECO2_TOP_FINAL) \
	  FLAT_SLICE_FINAL=$(ECO2_FINAL) FLAT_SLICE_RESULTS=$(ECO2_RESULTS)

eco2-scan-shift: $(ECO2_FINAL)/voq_slice.gds
	$(call scan_shift,$(abspath $(ECO2_DIR))/scan_slice,voq_slice,$(ECO1_RESULTS)/scan_chains.txt,-,$(ECO2_FINAL)/voq_slice.v)

eco2-check-port-budgets:
	$(MAKE) --no-print-directory check-port-budgets PORT_BUDGET_DIR=$(abspath $(ECO2_DIR))/port_budgets \
	  PORT_BUDGET_TOP_FINAL=$(ECO2_TOP_FINAL) PORT_BUDGET_TOP_RESULTS=$(ECO2_TOP_RESULTS) \
	  PORT_BUDGET_SLICE_FINAL=$(ECO2_FINAL) PORT_BUDGET_SLICE_RESULTS=$(ECO2_RESULTS)

# WIRING OF THE CHANGE
# The routed eco2 slice against eco1's, net by net: the nets whose wiring changed and the wire on
# each layer before and after
.PHONY: eco2-route-changes
eco2-route-changes: $(ECO2_FINAL)/voq_slice.gds
	tclsh scripts/route_changes.tcl $(ECO1_FINAL)/voq_slice.def $(ECO2_FINAL)/voq_slice.def \
	  | tee $(ECO2_REPORTS)/route_changes.txt | grep -v '^net '
