# LEVELS AND FOLDERS
FLOW_HOME ?= /opt/orfs/flow
PROJECT_DIR := $(CURDIR)
FLOW_BUILD := $(abspath $(or $(BUILD),build))
SLICE_DIR ?= $(FLOW_BUILD)/voq_slice
TOP_DIR ?= $(FLOW_BUILD)/voq_top
SLICE_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
TOP_RTL ?= $(sort $(wildcard rtl/common/*.sv)) rtl/slice/voq_slice.sv $(sort $(wildcard rtl/top/*.sv))
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# Constraints of each level, and the files that they read; a grade names its own
SLICE_SDC ?= constraints/voq_slice.sdc
TOP_SDC ?= constraints/voq_top.sdc
SLICE_SDC_FILES ?= $(SLICE_SDC)
TOP_SDC_FILES ?= $(TOP_SDC)

# Die geometry shared by both levels, in um
export FLOOR_STRIP ?= 14
export FLOOR_CHANNEL ?= 10
export FLOOR_SPINE ?= 30

# Cells that no stage may use: the platform's own list, flops without a scan twin, and sequential
# cells other than LVT. The platform overwrites this variable unless make's command line sets it.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL* \
	DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL

.PHONY: synth-slice synth-top place-slice place-top floorplan-slice floorplan-top abstract-slice \
	check-slice check-top cts-slice grt-slice route-slice final-slice views-slice cts-top grt-top \
	route-top final-top picture-slice picture-top flat-timing

# SYNTHESIS
SLICE_NETLIST := $(SLICE_DIR)/synth/voq_slice.v
TOP_NETLIST := $(TOP_DIR)/synth/voq_top.v

synth-slice: $(SLICE_NETLIST)
synth-top: $(TOP_NETLIST)

# The bank arbiter, the register block and the pending-flush list keep their boundaries, so that a
# change of any of them finds its nets by name in the layout
SLICE_KEPT_MODULES := voq_bank_arbiter voq_slice_regs voq_flush_list

# Cells are counted against the plan's estimates of 22,000 a slice and 12,000 in the top's own logic
$(SLICE_NETLIST): $(SLICE_RTL) $(SLICE_SDC_FILES) tools/synth.tcl flow/scripts/count_cells.tcl
	$(call synthesize,voq_slice,$(SLICE_DIR)/synth,$(SLICE_SDC),$(SLICE_RTL),,$(SLICE_KEPT_MODULES),0,$(SRAM_LIB),$(SRAM_LEF))
	tclsh flow/scripts/count_cells.tcl $@ voq_slice 22000 $(PLATFORM_DIR)/lef | tee $(SLICE_DIR)/synth/counts.txt

$(TOP_NETLIST): $(TOP_RTL) $(TOP_SDC_FILES) tools/synth.tcl flow/scripts/count_cells.tcl
	$(call synthesize,voq_top,$(TOP_DIR)/synth,$(TOP_SDC),$(TOP_RTL),voq_slice,,1,,)
	tclsh flow/scripts/count_cells.tcl $@ voq_top 12000 $(PLATFORM_DIR)/lef | tee $(TOP_DIR)/synth/counts.txt

# $(call flow_sdc,SDC,RESULTS_DIR) gives the stock flow's synthesis step the constraints, by a line
# that reads them where they stand, so that a grade's file finds the file that it reads beside it
flow_sdc = printf 'source %s\n' $(PROJECT_DIR)/$(1) > $(2)/1_2_yosys.sdc

# STAGES
# Each stage is a file rule on the stock flow's database of that stage, run by its do- target, so make
# restarts from the first stage whose inputs changed.
orfs = nice $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) \
	PROJECT_DIR=$(PROJECT_DIR) $(ORFS_TOOLS) DONT_USE_CELLS="$(FLOW_DONT_USE)"
slice_orfs = $(orfs) DESIGN_CONFIG=$(PROJECT_DIR)/$(SLICE_CONFIG) WORK_HOME=$(SLICE_DIR) \
	SYNTH_NETLIST_FILES=$(SLICE_NETLIST)
SLICE_RESULTS := $(SLICE_DIR)/results/asap7/voq_slice/base
SLICE_CONFIG := flow/voq_slice/config.mk

$(SLICE_RESULTS)/1_synth.odb: $(SLICE_NETLIST) $(SLICE_SDC_FILES) $(SLICE_CONFIG)
	mkdir -p $(SLICE_RESULTS)
	cp $(SLICE_NETLIST) $(SLICE_RESULTS)/1_2_yosys.v
	$(call flow_sdc,$(SLICE_SDC),$(SLICE_RESULTS))
	$(slice_orfs) do-1_synth

$(SLICE_RESULTS)/2_1_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb flow/scripts/slice_outline.tcl \
		flow/scripts/slice_pins.tcl flow/scripts/scan_swap.tcl
	$(slice_orfs) do-2_1_floorplan do-2_floorplan.sdc

$(SLICE_RESULTS)/2_2_floorplan_macro.odb: $(SLICE_RESULTS)/2_1_floorplan.odb flow/scripts/slice_macros.tcl
	$(slice_orfs) do-2_2_floorplan_macro

$(SLICE_RESULTS)/2_3_floorplan_tapcell.odb: $(SLICE_RESULTS)/2_2_floorplan_macro.odb
	$(slice_orfs) do-2_3_floorplan_tapcell

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/2_3_floorplan_tapcell.odb flow/scripts/slice_pdn.tcl \
		flow/scripts/slice_sram_edges.tcl
	$(slice_orfs) do-2_4_floorplan_pdn do-2_floorplan

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb flow/scripts/scan_stitch.tcl \
		flow/scripts/spare_place.tcl flow/scripts/spare_cells.tcl
	$(slice_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(slice_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb
place-slice: $(SLICE_RESULTS)/3_place.odb $(SLICE_RESULTS)/3_place.def check-slice

# LAYOUT AS DEF
# $(call write_layout,DATABASE,DEF,LOG) writes the database as DEF for sign-off and pictures, and as a
# netlist beside the DEF
write_layout = LAYOUT_DB=$(1) LAYOUT_DEF=$(2) LAYOUT_VERILOG=$(basename $(2)).v \
	$(pnr_script) $(PROJECT_DIR)/flow/scripts/write_layout.tcl > $(3) 2>&1 || { tail -20 $(3); exit 1; }

$(SLICE_RESULTS)/3_place.def: $(SLICE_RESULTS)/3_place.odb flow/scripts/write_layout.tcl
	$(call write_layout,$<,$@,$(SLICE_DIR)/logs/3_place_def.log)

# PLACEMENT CHECK
# Fails on an unconstrained endpoint, a constraint that names nothing, an illegal macro or an
# unconnected supply.
check-slice: $(SLICE_RESULTS)/3_place.odb
	$(call check_placement,$(SLICE_DIR),$(SLICE_RESULTS)/3_place.odb,voq_slice,$(SRAM_LEF),$(SRAM_LIB),$(SRAM_LIB))

# $(call check_placement,LEVEL_DIR,DATABASE,DESIGN,MACRO_LEFS,SLOW_LIBS,FAST_LIBS)
check_placement = mkdir -p $(1)/check && cd $(1)/check && CHECK_DB=$(2) \
	CHECK_SDC=$(PROJECT_DIR)/$(if $(filter voq_slice,$(3)),$(SLICE_SDC),$(TOP_SDC)) CHECK_OUT=$(1)/check FLOW_HOME=$(FLOW_HOME) \
	CHECK_EXTRA_LEFS="$(4)" CHECK_SLOW_LIBS="$(5)" CHECK_FAST_LIBS="$(6)" \
	$(pnr_script) $(PROJECT_DIR)/flow/scripts/report_place.tcl > report.log 2>&1 || tail -20 report.log; \
	cd $(PROJECT_DIR) && tclsh flow/scripts/check_place.tcl $(1)/check $(1)/synth/synth.log

# SLICE CLOCK TREE, ROUTING AND FILL
$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl
	$(slice_orfs) do-4_1_cts do-4_cts

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb tools/pre_global_route.tcl
	$(slice_orfs) do-5_1_grt

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb
	$(slice_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(slice_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(SLICE_RESULTS)/6_final.gds: $(SLICE_RESULTS)/6_final.odb
	$(slice_orfs) do-gds

cts-slice: $(SLICE_RESULTS)/4_cts.odb
grt-slice: $(SLICE_RESULTS)/5_1_grt.odb
route-slice: $(SLICE_RESULTS)/5_route.odb

# SLICE FOR SIGN-OFF
# The flow's final DEF, netlist and GDS under the names that signoff/voq_slice.toml gives
SLICE_FINAL := $(SLICE_DIR)/final

# $(call final_copy,RESULTS_DIR,FINAL_DIR,DESIGN)
final_copy = mkdir -p $(2) && cp $(1)/6_final.def $(2)/$(3).def && cp $(1)/6_final.v $(2)/$(3).v && \
	cp $(1)/6_final.gds $(2)/$(3).gds

$(SLICE_FINAL)/voq_slice.gds: $(SLICE_RESULTS)/6_final.gds
	$(call final_copy,$(SLICE_RESULTS),$(SLICE_FINAL),voq_slice)

final-slice: $(SLICE_FINAL)/voq_slice.gds

# SLICE VIEWS
# LEF and one timing view per corner, each written in a session of its own from the constraints
# without driving cells. abstract-slice writes them from the placement, for early work on the top, and
# views-slice from the routed slice with its extracted parasitics. The top takes SLICE_VIEWS.
# $(call slice_views,DATABASE,OUT_DIR,SPEF)
slice_views = mkdir -p $(2) && for corner in slow fast typical; do \
	ABSTRACT_CORNER=$$corner ABSTRACT_DB=$(1) ABSTRACT_SDC=$(PROJECT_DIR)/$(SLICE_SDC) \
	ABSTRACT_SPEF=$(3) ABSTRACT_OUT=$(2) FLOW_HOME=$(FLOW_HOME) \
	$(pnr_script) flow/scripts/slice_abstract.tcl > $(2)/$$corner.log 2>&1 \
	|| { tail -20 $(2)/$$corner.log; exit 1; }; \
	done

SLICE_ABSTRACT := $(SLICE_DIR)/abstract
SLICE_FINAL_VIEWS := $(SLICE_DIR)/views
SLICE_VIEWS ?= $(SLICE_FINAL_VIEWS)

$(SLICE_ABSTRACT)/voq_slice.lef: $(SLICE_RESULTS)/3_place.odb flow/scripts/slice_abstract.tcl flow/scripts/corner_libraries.tcl
	$(call slice_views,$<,$(SLICE_ABSTRACT),)

$(SLICE_FINAL_VIEWS)/voq_slice.lef: $(SLICE_RESULTS)/6_final.odb flow/scripts/slice_abstract.tcl flow/scripts/corner_libraries.tcl
	$(call slice_views,$<,$(SLICE_FINAL_VIEWS),$(SLICE_RESULTS)/6_final.spef)

abstract-slice: $(SLICE_ABSTRACT)/voq_slice.lef
views-slice: $(SLICE_FINAL_VIEWS)/voq_slice.lef

# TOP STAGES
top_orfs = $(orfs) DESIGN_CONFIG=$(PROJECT_DIR)/$(TOP_CONFIG) WORK_HOME=$(TOP_DIR) \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) SLICE_ABSTRACT=$(SLICE_VIEWS) SLICE_GDS=$(SLICE_FINAL)/voq_slice.gds
TOP_RESULTS := $(TOP_DIR)/results/asap7/voq_top/base
TOP_CONFIG := flow/voq_top/config.mk

$(TOP_RESULTS)/1_synth.odb: $(TOP_NETLIST) $(TOP_SDC_FILES) $(TOP_CONFIG) $(SLICE_VIEWS)/voq_slice.lef
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	$(call flow_sdc,$(TOP_SDC),$(TOP_RESULTS))
	$(top_orfs) do-1_synth

# A grade names release 1.2's routed top in TOP_PIN_REFERENCE, whose pins its top takes
TOP_PIN_REFERENCE ?=

$(TOP_RESULTS)/2_1_floorplan.odb: $(TOP_RESULTS)/1_synth.odb flow/scripts/top_outline.tcl \
		flow/scripts/top_pins.tcl flow/scripts/scan_swap.tcl $(TOP_PIN_REFERENCE)
	$(top_orfs) do-2_1_floorplan do-2_floorplan.sdc

$(TOP_RESULTS)/2_2_floorplan_macro.odb: $(TOP_RESULTS)/2_1_floorplan.odb flow/scripts/top_macros.tcl
	$(top_orfs) do-2_2_floorplan_macro

$(TOP_RESULTS)/2_3_floorplan_tapcell.odb: $(TOP_RESULTS)/2_2_floorplan_macro.odb
	$(top_orfs) do-2_3_floorplan_tapcell

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/2_3_floorplan_tapcell.odb flow/scripts/top_pdn.tcl
	$(top_orfs) do-2_4_floorplan_pdn do-2_floorplan

$(TOP_RESULTS)/3_3_place_gp.odb: $(TOP_RESULTS)/2_floorplan.odb flow/scripts/scan_stitch.tcl flow/scripts/top_post_place.tcl \
		flow/scripts/spare_place.tcl flow/scripts/spare_cells.tcl
	$(top_orfs) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/3_3_place_gp.odb
	$(top_orfs) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

floorplan-top: $(TOP_RESULTS)/2_floorplan.odb
place-top: $(TOP_RESULTS)/3_place.odb check-top

# TOP CLOCK TREE, ROUTING AND FILL
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl \
	  flow/scripts/top_port_guard.tcl
	$(top_orfs) do-4_1_cts do-4_cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb tools/pre_global_route.tcl flow/scripts/top_port_guard.tcl
	$(top_orfs) do-5_1_grt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(top_orfs) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb
	$(top_orfs) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(SLICE_FINAL)/voq_slice.gds
	$(top_orfs) do-gds

cts-top: $(TOP_RESULTS)/4_cts.odb
grt-top: $(TOP_RESULTS)/5_1_grt.odb
route-top: $(TOP_RESULTS)/5_route.odb

# TOP FOR SIGN-OFF
TOP_FINAL := $(TOP_DIR)/final

$(TOP_FINAL)/voq_top.gds: $(TOP_RESULTS)/6_final.gds
	$(call final_copy,$(TOP_RESULTS),$(TOP_FINAL),voq_top)

final-top: $(TOP_FINAL)/voq_top.gds

check-top: $(TOP_RESULTS)/3_place.odb
	$(call check_placement,$(TOP_DIR),$(TOP_RESULTS)/3_place.odb,voq_top,$(SLICE_VIEWS)/voq_slice.lef,\
		$(SLICE_VIEWS)/voq_slice_slow.lib,$(SLICE_VIEWS)/voq_slice_fast.lib)

# PICTURES
# $(call layout_image,DEF,MACRO_LEFS,PNG,LOG) draws a routed level in OpenROAD, which reads the DEF,
# and keeps the picture small for the repository with a palette of 64 colours
layout_image = QT_QPA_PLATFORM=offscreen FLOW_HOME=$(FLOW_HOME) IMAGE_DEF=$(1) IMAGE_LEFS="$(2)" \
	IMAGE_WIDTH=600 IMAGE_PNG=$(3) openroad -no_splash -exit flow/scripts/layout_image.tcl > $(4) 2>&1 \
	|| { tail -20 $(4); exit 1; }; convert $(3) -colors 64 $(3)

runs/voq_slice_layout.png: $(SLICE_FINAL)/voq_slice.gds flow/scripts/layout_image.tcl
	$(call layout_image,$(SLICE_FINAL)/voq_slice.def,$(SRAM_LEF),$@,$(SLICE_DIR)/logs/layout_image.log)

runs/voq_top_layout.png: $(TOP_FINAL)/voq_top.gds flow/scripts/layout_image.tcl
	$(call layout_image,$(TOP_FINAL)/voq_top.def,$(SLICE_VIEWS)/voq_slice.lef,$@,$(TOP_DIR)/logs/layout_image.log)

picture-slice: runs/voq_slice_layout.png
picture-top: runs/voq_top_layout.png

# CONGESTION MAP OF THE TOP
# The gcells over capacity in the global router's report before repair, over the routed top and its
# slices, with their count between the slices and elsewhere
runs/voq_top_congestion.png: $(TOP_FINAL)/voq_top.gds scripts/congestion_map.tcl
	tclsh scripts/congestion_map.tcl $(TOP_DIR)/congestion_map.ppm $(TOP_FINAL)/voq_top.def \
	  $(TOP_DIR)/reports/asap7/voq_top/base/congestion.rpt $(SLICE_VIEWS)/voq_slice.lef \
	  > $(TOP_DIR)/congestion_map.txt || { cat $(TOP_DIR)/congestion_map.txt; exit 1; }
	cat $(TOP_DIR)/congestion_map.txt
	convert $(TOP_DIR)/congestion_map.ppm -colors 16 $@

.PHONY: congestion-map-top
congestion-map-top: runs/voq_top_congestion.png

# FLAT TIMING
# The routed top and its eight routed slices timed as one, each level with its own final netlist and
# parasitics, in both modes at the slow and the fast corner, one session each
FLAT_DIR ?= $(FLOW_BUILD)/flat
FLAT_TOP_FINAL ?= $(TOP_FINAL)
FLAT_TOP_RESULTS ?= $(TOP_RESULTS)
FLAT_SLICE_FINAL ?= $(SLICE_FINAL)
FLAT_SLICE_RESULTS ?= $(SLICE_RESULTS)

flat-timing: $(FLAT_TOP_FINAL)/voq_top.gds $(FLAT_SLICE_FINAL)/voq_slice.gds flow/scripts/flat_timing.tcl flow/scripts/corner_libraries.tcl
	mkdir -p $(FLAT_DIR)
	for mode in func shift; do for corner in slow fast; do \
		FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(PROJECT_DIR)/$(TOP_SDC) FLAT_OUT=$(FLAT_DIR) \
		FLAT_SLICE_NETLIST=$(FLAT_SLICE_FINAL)/voq_slice.v FLAT_SLICE_SPEF=$(FLAT_SLICE_RESULTS)/6_final.spef \
		FLAT_TOP_NETLIST=$(FLAT_TOP_FINAL)/voq_top.v FLAT_TOP_SPEF=$(FLAT_TOP_RESULTS)/6_final.spef FLOW_HOME=$(FLOW_HOME) \
		$(pnr_script) flow/scripts/flat_timing.tcl > $(FLAT_DIR)/$${mode}_$$corner.log 2>&1 \
		|| { tail -20 $(FLAT_DIR)/$${mode}_$$corner.log; exit 1; }; \
		echo "$$mode $$corner: `tr '\n' ' ' < $(FLAT_DIR)/$${mode}_$$corner.txt`"; \
	done; done

