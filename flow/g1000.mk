# THE 1000 MHZ GRADE
# The function of eco2 implemented anew at a 1.0 ns clock for the same site. Its RTL is eco2's copy
# (the frozen RTL with ECO 1's and ECO 2's patches) with the grade's own patch, if any, applied after
# them. Every level, view and check of the grade is the 900 MHz part's target, made again under
# build/g1000 with the grade's RTL, constraints and flow settings.
G1000_DIR = $(BUILD)/g1000
G1000_SLICE_RESULTS = $(abspath $(G1000_DIR))/voq_slice/results/asap7/voq_slice/base
G1000_SLICE_FINAL = $(abspath $(G1000_DIR))/voq_slice/final
G1000_SLICE_VIEWS = $(abspath $(G1000_DIR))/voq_slice/views
G1000_TOP_RESULTS = $(abspath $(G1000_DIR))/voq_top/results/asap7/voq_top/base
G1000_TOP_FINAL = $(abspath $(G1000_DIR))/voq_top/final
G1000_RTL_STAMP = $(G1000_DIR)/rtl/.patched
G1000_PATCH := $(wildcard grade/g1000.patch)

$(G1000_RTL_STAMP): eco/eco1.patch eco/eco2.patch $(G1000_PATCH) $(wildcard rtl/*/*)
	rm -rf $(G1000_DIR)/rtl
	mkdir -p $(G1000_DIR)
	cp -r rtl $(G1000_DIR)/rtl
	$(ECO1_PATCH) -d $(G1000_DIR) < eco/eco1.patch
	$(ECO1_PATCH) -d $(G1000_DIR) < eco/eco2.patch
	$(if $(G1000_PATCH),$(ECO1_PATCH) -d $(G1000_DIR) < $(G1000_PATCH))
	touch $@

# The grade's testbench is eco2's patched copy: the locked bench with ECO 1's and ECO 2's bench patches
G1000_TB_STAMP = $(G1000_DIR)/tb/.patched

$(G1000_TB_STAMP): $(ECO2_TB_STAMP)
	rm -rf $(G1000_DIR)/tb
	mkdir -p $(G1000_DIR)
	cp -r $(ECO2_DIR)/tb $(G1000_DIR)/tb
	touch $@

G1000_TB_SOURCES = $(addprefix $(G1000_DIR)/,$(TB_SOURCES))

.PHONY: g1000-rtl g1000-tb
g1000-rtl: $(G1000_RTL_STAMP)
g1000-tb: $(G1000_TB_STAMP)

# $(G1000_MAKE) TARGET makes a target of the 900 MHz part for the grade
G1000_MAKE = $(MAKE) --no-print-directory BUILD=$(G1000_DIR) \
	SLICE_RTL="$(addprefix $(G1000_DIR)/,$(SLICE_RTL))" TOP_RTL="$(addprefix $(G1000_DIR)/,$(TOP_RTL))" \
	SLICE_CONFIG=flow/voq_slice_g1000/config.mk TOP_CONFIG=flow/voq_top_g1000/config.mk \
	SLICE_SDC=constraints/voq_slice_g1000.sdc TOP_SDC=constraints/voq_top_g1000.sdc \
	SLICE_SDC_FILES="constraints/voq_slice_g1000.sdc constraints/voq_slice.sdc" \
	TOP_SDC_FILES="constraints/voq_top_g1000.sdc constraints/voq_top.sdc" \
	PORT_BUDGET_SLICE_TOML=signoff/voq_slice_g1000_budgets.toml TB_PERIOD_NS=1.0 \
	SYNTH_GOAL=$(G1000_SYNTH_GOAL) TOP_PIN_REFERENCE=$(abspath $(TOP_FINAL))/voq_top.def

# The grade's own placement and routing scripts are inputs of their stages at its levels alone
ifeq ($(SLICE_CONFIG),flow/voq_slice_g1000/config.mk)
$(SLICE_RESULTS)/2_2_floorplan_macro.odb: flow/scripts/slice_unit_region.tcl
$(SLICE_RESULTS)/3_place.odb: flow/scripts/slice_unit_region_release.tcl
endif
ifeq ($(TOP_CONFIG),flow/voq_top_g1000/config.mk)
$(TOP_RESULTS)/5_route.odb: flow/scripts/top_route_repair.tcl
endif

# g1000-TARGET: the target TARGET of the grade, for instance g1000-place-slice or g1000-walk-loop
g1000-%: $(G1000_RTL_STAMP)
	$(G1000_MAKE) $*

# Both levels of the grade to GDS, with the slice's views
.PHONY: g1000-layout
g1000-layout: $(G1000_RTL_STAMP) $(TOP_FINAL)/voq_top.gds
	$(G1000_MAKE) final-slice views-slice final-top

# PORT TRACE AGAINST RELEASE 1.2
# The sustained workload on eco2's RTL of release 1.2 (commit G1000_PRIOR, with ECO 1's and ECO 2's
# patches of that commit) and on the grade's RTL, both with the grade's testbench (eco2's) and both at
# the grade's clock period. Every port must agree in every clk cycle. The two list repairs made since
# release 1.2 are applied to its copy after the ECO patches, as on the 900 MHz part's compare.
G1000_PRIOR ?= 4baba00
G1000_PRIOR_REPAIRS ?= $(PRIOR_REPAIRS)
G1000_TRACE_DIR = $(G1000_DIR)/trace

.PHONY: g1000-trace-compare
g1000-trace-compare: $(G1000_RTL_STAMP) $(G1000_TB_STAMP) $(TB_DIR)/voq_icg_model.sv
	rm -rf $(G1000_TRACE_DIR)
	mkdir -p $(G1000_TRACE_DIR)/prior
	git archive $(G1000_PRIOR) rtl eco/eco1.patch eco/eco2.patch | tar -x -C $(G1000_TRACE_DIR)/prior
	git rev-parse $(G1000_PRIOR) > $(G1000_TRACE_DIR)/prior/commit
	$(ECO1_PATCH) -d $(G1000_TRACE_DIR)/prior < $(G1000_TRACE_DIR)/prior/eco/eco1.patch
	$(ECO1_PATCH) -d $(G1000_TRACE_DIR)/prior < $(G1000_TRACE_DIR)/prior/eco/eco2.patch
	for repair in $(G1000_PRIOR_REPAIRS); do $(ECO1_PATCH) -d $(G1000_TRACE_DIR)/prior < $$repair || exit 1; done
	$(MAKE) --no-print-directory trace-run TRACE_FOLDER=$(G1000_TRACE_DIR)/eco2 TRACE_ROOT=$(G1000_TRACE_DIR)/prior \
	  TB_SOURCES="$(G1000_TB_SOURCES)" TB_PERIOD_NS=1.0
	$(MAKE) --no-print-directory trace-run TRACE_FOLDER=$(G1000_TRACE_DIR)/g1000 TRACE_ROOT=$(G1000_DIR) \
	  TB_SOURCES="$(G1000_TB_SOURCES)" TB_PERIOD_NS=1.0
	tclsh scripts/trace_compare.tcl $(G1000_TRACE_DIR)/eco2/$(TRACE_RUN).log $(G1000_TRACE_DIR)/g1000/$(TRACE_RUN).log

# OWN CHECKS OF THE GRADE
# Those of the 900 MHz part, made for the grade by its own make where the target serves both, and
# these, which name the grade's files: the four-state bench run, the SRAM clock energy from the grade's
# sign-off power tables, and the spare cells of both levels, judged by release 1.2's rule, which the
# grade's settings take from the 900 MHz settings unchanged.
.PHONY: g1000-bench-four-state g1000-sram-clock-energy g1000-spare-cells g1000-spare-cells-top
g1000-bench-four-state: $(G1000_RTL_STAMP) $(G1000_TB_STAMP)
	$(MAKE) --no-print-directory bench-four-state TB_DIR=$(G1000_DIR)/bench TB_RTL_ROOT=$(G1000_DIR) \
	  TB_SOURCES="$(G1000_TB_SOURCES)" TB_PERIOD_NS=1.0

g1000-sram-clock-energy:
	$(MAKE) --no-print-directory sram-clock-energy SRAM_POWER_REVISION=g1000 \
	  SRAM_POWER_DIR=$(abspath $(G1000_DIR))/checks/sram_power

g1000-spare-cells:
	$(call spare_cells,$(SLICE_CONFIG),base,base=$(abspath $(G1000_DIR))/voq_slice/final/voq_slice.def,\
	  $(abspath $(G1000_DIR))/checks/spare_cells/slice.txt)

g1000-spare-cells-top:
	$(call spare_cells,$(TOP_CONFIG),base,base=$(abspath $(G1000_DIR))/voq_top/final/voq_top.def,\
	  $(abspath $(G1000_DIR))/checks/spare_cells/top.txt)

G1000_CHECKS := g1000-check-targets-slice g1000-check-targets-top g1000-slvt-share-slice g1000-slvt-share-top \
	g1000-scan-shift-slice g1000-scan-shift-top g1000-trace-compare g1000-flat-timing g1000-bench-four-state \
	g1000-exceptions-top g1000-hold-buffers-slice g1000-check-port-budgets g1000-clock-arrivals-slice \
	g1000-sram-clock-energy g1000-spare-cells g1000-spare-cells-top check-same-site check-same-site-faults

# PICTURES OF THE GRADE
runs/voq_slice_g1000_layout.png: $(G1000_SLICE_FINAL)/voq_slice.gds flow/scripts/layout_image.tcl
	$(call layout_image,$(G1000_SLICE_FINAL)/voq_slice.def,$(SRAM_LEF),$@,$(G1000_DIR)/voq_slice/logs/layout_image.log)

runs/voq_top_g1000_layout.png: $(G1000_TOP_FINAL)/voq_top.gds flow/scripts/layout_image.tcl
	$(call layout_image,$(G1000_TOP_FINAL)/voq_top.def,$(G1000_SLICE_VIEWS)/voq_slice.lef,$@,$(G1000_DIR)/voq_top/logs/layout_image.log)

.PHONY: g1000-pictures
g1000-pictures: runs/voq_slice_g1000_layout.png runs/voq_top_g1000_layout.png

# CONGESTION MAPS OF THE GRADE
# The gcells over capacity in the global router's report before repair, over each routed level's die
# and macros (the slice's SRAMs, the top's slices), with their count between macros and elsewhere
runs/voq_slice_g1000_congestion.png: $(G1000_SLICE_FINAL)/voq_slice.gds scripts/congestion_map.tcl
	CONGESTION_MAP_SCALE=6 tclsh scripts/congestion_map.tcl $(G1000_DIR)/voq_slice/congestion_map.ppm \
	  $(G1000_SLICE_FINAL)/voq_slice.def $(G1000_DIR)/voq_slice/reports/asap7/voq_slice/base/congestion.rpt \
	  $(SRAM_LEF) > $(G1000_DIR)/voq_slice/congestion_map.txt || { cat $(G1000_DIR)/voq_slice/congestion_map.txt; exit 1; }
	cat $(G1000_DIR)/voq_slice/congestion_map.txt
	convert $(G1000_DIR)/voq_slice/congestion_map.ppm -colors 16 $@

runs/voq_top_g1000_congestion.png: $(G1000_TOP_FINAL)/voq_top.gds scripts/congestion_map.tcl
	tclsh scripts/congestion_map.tcl $(G1000_DIR)/voq_top/congestion_map.ppm $(G1000_TOP_FINAL)/voq_top.def \
	  $(G1000_DIR)/voq_top/reports/asap7/voq_top/base/congestion.rpt $(G1000_SLICE_VIEWS)/voq_slice.lef \
	  > $(G1000_DIR)/voq_top/congestion_map.txt || { cat $(G1000_DIR)/voq_top/congestion_map.txt; exit 1; }
	cat $(G1000_DIR)/voq_top/congestion_map.txt
	convert $(G1000_DIR)/voq_top/congestion_map.ppm -colors 16 $@

.PHONY: g1000-congestion-map
g1000-congestion-map: runs/voq_slice_g1000_congestion.png runs/voq_top_g1000_congestion.png

# SURVIVORS' PORT TRACES
# Every run of the grade's bench, on the grade's RTL and on copies with each mutant of MUTANT_CASES
# and the fault case G1000_TRACE_FAULT applied, with every top port compared in every cycle against
# the unmutated RTL's trace. A survivor must leave every trace unchanged and the fault case must
# change one, or the target fails; a run without a bench verdict fails it too. A run that fails the
# bench still leaves its trace, so the runs' exit status is not used.
G1000_MUTANT_TRACE_DIR = $(abspath $(G1000_DIR))/mutant_traces
G1000_TRACE_FAULT = $(filter flush_hold_bit:%,$(MUTANT_FAULTS))
G1000_TRACE_RUNS = $(shell python3 -c 'import json; print(" ".join(a.replace(" ", "|") for a in \
	json.load(open("designs/voq_top_g1000.json"))["bench"]["plusargs"]))')

# $(call g1000_trace_variant,NAME,SCRIPT,FILE) builds the bench on a copy of the grade's RTL with
# SCRIPT applied to FILE (none for the unmutated RTL) and writes one trace per run
g1000_trace_variant = folder=$(G1000_MUTANT_TRACE_DIR)/$(1); rm -rf $$folder && mkdir -p $$folder && \
	cp -r $(G1000_DIR)/rtl $$folder/rtl && \
	{ [ -z "$(2)" ] || { sed -f $(2) $(G1000_DIR)/rtl/$(3) > $$folder/rtl/$(3) && \
	  ! cmp -s $(G1000_DIR)/rtl/$(3) $$folder/rtl/$(3); } || { echo "$(1): $(2) changes nothing"; exit 1; }; } && \
	$(MAKE) --no-print-directory trace-run TRACE_FOLDER=$$folder/run TRACE_ROOT=$$folder \
	  TB_SOURCES="$(G1000_TB_SOURCES)" TB_PERIOD_NS=1.0 TRACE_RUN=workload && \
	{ for run in $(G1000_TRACE_RUNS); do \
	  $$folder/run/obj/Vvoq_tb $$(echo $$run | tr '|' ' ') +seed=$(TB_SEED) +period_ns=1.0 +port_trace \
	    > $$folder/run/$$(echo $$run | tr -d '+' | tr '|=' ',=').log 2>&1; \
	done; true; }

.PHONY: g1000-mutant-traces
g1000-mutant-traces: $(G1000_RTL_STAMP) $(G1000_TB_STAMP) $(TB_DIR)/voq_icg_model.sv
	@[ -n "$(G1000_TRACE_FAULT)" ] || { echo "g1000-mutant-traces: no fault case"; exit 1; }
	rm -rf $(G1000_MUTANT_TRACE_DIR)
	$(call g1000_trace_variant,unmutated,,)
	@for entry in $(MUTANT_CASES) $(G1000_TRACE_FAULT); do \
	  name=$$(echo $$entry | cut -d: -f1); file=$$(echo $$entry | cut -d: -f2); \
	  script=tests/cases/mutants/$$name.sed; [ -f $$script ] || script=tests/cases/mutant_proofs/$$name.sed; \
	  $(call g1000_trace_variant,$$name,$$script,$$file) > $(G1000_MUTANT_TRACE_DIR)/$$name.build.log 2>&1 \
	    || { tail -5 $(G1000_MUTANT_TRACE_DIR)/$$name.build.log; exit 1; }; \
	done
	@failed=""; \
	for entry in $(MUTANT_CASES) $(G1000_TRACE_FAULT); do \
	  name=$$(echo $$entry | cut -d: -f1); changed=""; \
	  for log in $(G1000_MUTANT_TRACE_DIR)/unmutated/run/test=*.log; do \
	    run=$$(basename $$log); \
	    verdict=$$(tclsh scripts/trace_compare.tcl $$log $(G1000_MUTANT_TRACE_DIR)/$$name/run/$$run 2>&1); status=$$?; \
	    echo "$$verdict" | grep -q 'trace_compare: [0-9]* cycles identical' && [ $$status -eq 0 ] && continue; \
	    echo "$$verdict" | grep -q 'has no bench verdict\|cannot read\|no TRACE\|unparsed' && { echo "$$name $$run: not compared"; failed="$$failed $$name"; continue; }; \
	    changed="$$changed $$run"; \
	  done; \
	  if [ "$$entry" = "$(G1000_TRACE_FAULT)" ]; then \
	    [ -n "$$changed" ] && echo "$$name (fault case): changes the ports in$$changed" || { echo "$$name (fault case): no trace changed"; failed="$$failed $$name"; }; \
	  else \
	    [ -z "$$changed" ] && echo "$$name: every trace unchanged" || { echo "$$name: changes the ports in$$changed"; failed="$$failed $$name"; }; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "g1000-mutant-traces failed:$$failed"; exit 1; fi
