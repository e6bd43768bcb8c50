# HAND-OFF VIEWS
# Each revision's views come from the routed databases that its sign-off judged, one folder each.
# base: the top of build/voq_top and the slice of build/voq_slice. eco1 and eco2: the frozen top copied
# under build/eco1/voq_top or build/eco2/voq_top, and the changed slice beside it.
HANDOFF_DIR ?= $(FLOW_BUILD)/handoff
HANDOFF_BASE := $(HANDOFF_DIR)/base
HANDOFF_ECO1 := $(HANDOFF_DIR)/eco1
HANDOFF_ECO2 := $(HANDOFF_DIR)/eco2
HANDOFF_G1000 := $(HANDOFF_DIR)/g1000
HANDOFF_CORNERS := slow fast typical
# The constraints that the views are written and checked with, and the files handed off with them; the
# 1000 MHz grade's read the 900 MHz files beside them
HANDOFF_TOP_SDC = constraints/voq_top.sdc
HANDOFF_SDC_FILES = constraints/voq_top.sdc constraints/voq_slice.sdc

.PHONY: handoff handoff-base handoff-eco1 handoff-eco2 handoff-g1000 check-handoff check-handoff-base \
	check-handoff-eco1 check-handoff-eco2 check-handoff-g1000 \
	check-handoff-faults check-handoff-outline-faults

handoff: handoff-base handoff-eco1 handoff-eco2 handoff-g1000

# $(call handoff_copies,TOP_FINAL,TOP_RESULTS,SLICE_FINAL,SLICE_RESULTS,SLICE_VIEWS,OUT_DIR) copies the
# merged GDS, both levels' netlists and parasitics, the slice's own LEF and timing views as they stand,
# and both levels' constraints as the sign-off reads them, one file for both modes
handoff_copies = mkdir -p $(6) && cp $(HANDOFF_SDC_FILES) $(6)/ && \
	cp $(1)/voq_top.v $(3)/voq_slice.v $(6)/ && cp $(2)/6_final.spef $(6)/voq_top.spef && \
	cp $(4)/6_final.spef $(6)/voq_slice.spef && cp $(5)/voq_slice.lef $(5)/voq_slice_*.lib $(5)/voq_slice_*.clock $(6)/ && \
	cp $(1)/voq_top.gds $(6)/

# $(call top_views,TOP_RESULTS,SLICE_VIEWS,OUT_DIR) writes the top's LEF abstract and its timing model at
# each corner, one session a corner
top_views = mkdir -p $(3)/logs && for corner in $(HANDOFF_CORNERS); do \
	VIEWS_CORNER=$$corner VIEWS_DB=$(1)/6_final.odb VIEWS_SPEF=$(1)/6_final.spef VIEWS_SLICE=$(2) \
	VIEWS_SDC=$(PROJECT_DIR)/$(HANDOFF_TOP_SDC) VIEWS_OUT=$(3) FLOW_HOME=$(FLOW_HOME) \
	$(pnr_script) flow/scripts/top_views.tcl > $(3)/logs/views_$$corner.log 2>&1 \
	|| { tail -20 $(3)/logs/views_$$corner.log; exit 1; }; \
	done

# BASE
$(HANDOFF_BASE)/voq_top.gds: $(TOP_FINAL)/voq_top.gds $(SLICE_FINAL)/voq_slice.gds $(SLICE_FINAL_VIEWS)/voq_slice.lef \
		constraints/voq_top.sdc constraints/voq_slice.sdc
	$(call handoff_copies,$(TOP_FINAL),$(TOP_RESULTS),$(SLICE_FINAL),$(SLICE_RESULTS),$(SLICE_FINAL_VIEWS),$(@D))

$(HANDOFF_BASE)/voq_top_typical.lib: $(TOP_FINAL)/voq_top.gds $(SLICE_FINAL_VIEWS)/voq_slice.lef \
		flow/scripts/top_views.tcl flow/scripts/corner_libraries.tcl constraints/voq_top.sdc
	$(call top_views,$(TOP_RESULTS),$(SLICE_FINAL_VIEWS),$(@D))

handoff-base: $(HANDOFF_BASE)/voq_top.gds $(HANDOFF_BASE)/voq_top_typical.lib

# ECO 1
$(HANDOFF_ECO1)/voq_top.gds: $(ECO1_TOP_FINAL)/voq_top.gds $(ECO1_FINAL)/voq_slice.gds $(ECO1_VIEWS)/voq_slice.lef \
		constraints/voq_top.sdc constraints/voq_slice.sdc
	$(call handoff_copies,$(ECO1_TOP_FINAL),$(ECO1_TOP_RESULTS),$(ECO1_FINAL),$(ECO1_RESULTS),$(ECO1_VIEWS),$(@D))

$(HANDOFF_ECO1)/voq_top_typical.lib: $(ECO1_TOP_FINAL)/voq_top.gds $(ECO1_VIEWS)/voq_slice.lef \
		flow/scripts/top_views.tcl flow/scripts/corner_libraries.tcl constraints/voq_top.sdc
	$(call top_views,$(ECO1_TOP_RESULTS),$(ECO1_VIEWS),$(@D))

handoff-eco1: $(HANDOFF_ECO1)/voq_top.gds $(HANDOFF_ECO1)/voq_top_typical.lib

# ECO 2
$(HANDOFF_ECO2)/voq_top.gds: $(ECO2_TOP_FINAL)/voq_top.gds $(ECO2_FINAL)/voq_slice.gds $(ECO2_VIEWS)/voq_slice.lef \
		constraints/voq_top.sdc constraints/voq_slice.sdc
	$(call handoff_copies,$(ECO2_TOP_FINAL),$(ECO2_TOP_RESULTS),$(ECO2_FINAL),$(ECO2_RESULTS),$(ECO2_VIEWS),$(@D))

$(HANDOFF_ECO2)/voq_top_typical.lib: $(ECO2_TOP_FINAL)/voq_top.gds $(ECO2_VIEWS)/voq_slice.lef \
		flow/scripts/top_views.tcl flow/scripts/corner_libraries.tcl constraints/voq_top.sdc
	$(call top_views,$(ECO2_TOP_RESULTS),$(ECO2_VIEWS),$(@D))

handoff-eco2: $(HANDOFF_ECO2)/voq_top.gds $(HANDOFF_ECO2)/voq_top_typical.lib

# THE 1000 MHZ GRADE
# Its own top and slice under build/g1000 (flow/g1000.mk), with its constraints and the 900 MHz files
# that they read
G1000_SDC_FILES = constraints/voq_top_g1000.sdc constraints/voq_slice_g1000.sdc constraints/voq_top.sdc \
	constraints/voq_slice.sdc

handoff-g1000-views check-handoff-g1000: HANDOFF_TOP_SDC = constraints/voq_top_g1000.sdc
handoff-g1000-views check-handoff-g1000: HANDOFF_SDC_FILES = $(G1000_SDC_FILES)

$(HANDOFF_G1000)/voq_top.gds: $(G1000_TOP_FINAL)/voq_top.gds $(G1000_SLICE_FINAL)/voq_slice.gds \
		$(G1000_SLICE_VIEWS)/voq_slice.lef $(G1000_SDC_FILES)
	$(call handoff_copies,$(G1000_TOP_FINAL),$(G1000_TOP_RESULTS),$(G1000_SLICE_FINAL),$(G1000_SLICE_RESULTS),$(G1000_SLICE_VIEWS),$(@D))

$(HANDOFF_G1000)/voq_top_typical.lib: $(G1000_TOP_FINAL)/voq_top.gds $(G1000_SLICE_VIEWS)/voq_slice.lef \
		flow/scripts/top_views.tcl flow/scripts/corner_libraries.tcl $(G1000_SDC_FILES)
	$(call top_views,$(G1000_TOP_RESULTS),$(G1000_SLICE_VIEWS),$(@D))

# The grade's layouts are made first, by their own make, and then the views from them
.PHONY: handoff-g1000-views
handoff-g1000: g1000-layout
	$(MAKE) --no-print-directory handoff-g1000-views

handoff-g1000-views: $(HANDOFF_G1000)/voq_top.gds $(HANDOFF_G1000)/voq_top_typical.lib

# CHECKS OF THE VIEWS
# Both LEF abstracts against their routed DEF, and their shapes outside the outline against the table
# of them in the integration notes. The top's timing model at each corner, in each sign-off
# mode and in the flow's mode that it is written from, against flat timing of the routed hierarchy.
# A model figure may differ from flat timing by at most the hold uncertainty of the constraints, 8 ps,
# either way: more on the optimistic side could hide a hold miss at the chip's receiving register, and
# more on the pessimistic side would have the chip close timing that is not there.
# In shift mode only the optimistic side is bounded. The models carry the functional arcs, which the
# flow's mode checks both ways, and shift mode's case analysis cuts some of them in flat timing (the
# readies that the held resets gate), so the model may only be slower there.
HANDOFF_CHECKS := $(HANDOFF_DIR)/checks
HANDOFF_TOLERANCE_PS := 8

# $(call check_pins,VIEWS_DIR,TOP_DEF,SLICE_DEF)
check_pins = tclsh scripts/check_lef_pins.tcl $(1)/voq_top.lef $(2) M7 M7 && \
	tclsh scripts/check_lef_pins.tcl $(1)/voq_slice.lef $(3) M5 M5

# $(call check_outline,VIEWS_DIR) checks both abstracts, and fails after both if either did
HANDOFF_NOTES := doc/integration.rst
check_outline = status=0; for view in voq_top voq_slice; do \
	tclsh scripts/check_lef_outline.tcl $(1)/$$view.lef $(HANDOFF_NOTES) || status=1; \
	done; exit $$status

# $(call port_figures,DESIGN,CORNER,MODE,OUT,MODEL_LIB,TOP_FINAL,TOP_RESULTS,SLICE_FINAL,SLICE_RESULTS) times
# the top's ports flat or through its model, which has the top's LEF beside it
port_figures = PORT_DESIGN=$(1) PORT_CORNER=$(2) PORT_MODE=$(3) PORT_OUT=$(4) PORT_SDC=$(PROJECT_DIR)/$(HANDOFF_TOP_SDC) \
	PORT_MODEL_LIB=$(5) PORT_MODEL_LEF=$$(dirname $(5))/voq_top.lef PORT_TOP_NETLIST=$(6)/voq_top.v \
	PORT_TOP_SPEF=$(7)/6_final.spef PORT_SLICE_NETLIST=$(8)/voq_slice.v PORT_SLICE_SPEF=$(9)/6_final.spef \
	FLOW_HOME=$(FLOW_HOME) $(pnr_script) scripts/port_timing.tcl > $(4).log 2>&1 || { tail -20 $(4).log; exit 1; }

# $(call check_models,REVISION,TOP_FINAL,TOP_RESULTS,SLICE_FINAL,SLICE_RESULTS); every case runs, and the
# target fails at the end if any did
check_models = mkdir -p $(HANDOFF_CHECKS)/$(1) && failed=""; \
	for corner in $(HANDOFF_CORNERS); do for mode in func shift flow; do \
	  figures=$(HANDOFF_CHECKS)/$(1)/$${corner}_$$mode; \
	  model=$(HANDOFF_DIR)/$(1)/voq_top_$$corner.lib; \
	  $(call port_figures,flat,$$corner,$$mode,$$figures.flat,$$model,$(2),$(3),$(4),$(5)); \
	  $(call port_figures,model,$$corner,$$mode,$$figures.model,$$model,$(2),$(3),$(4),$(5)); \
	  pessimism=$(HANDOFF_TOLERANCE_PS); [ $$mode = shift ] && pessimism=none; \
	  tclsh scripts/compare_port_timing.tcl $$figures.flat $$figures.model $(HANDOFF_TOLERANCE_PS) $$pessimism \
	    || failed="$$failed $${corner}_$$mode"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "check_models: failed:$$failed"; exit 1; fi

check-handoff: check-handoff-base check-handoff-eco1 check-handoff-eco2 check-handoff-g1000

check-handoff-base: handoff-base
	$(call check_pins,$(HANDOFF_BASE),$(TOP_FINAL)/voq_top.def,$(SLICE_FINAL)/voq_slice.def)
	$(call check_outline,$(HANDOFF_BASE))
	$(call check_models,base,$(TOP_FINAL),$(TOP_RESULTS),$(SLICE_FINAL),$(SLICE_RESULTS))

check-handoff-eco1: handoff-eco1
	$(call check_pins,$(HANDOFF_ECO1),$(ECO1_TOP_FINAL)/voq_top.def,$(ECO1_FINAL)/voq_slice.def)
	$(call check_outline,$(HANDOFF_ECO1))
	$(call check_models,eco1,$(ECO1_TOP_FINAL),$(ECO1_TOP_RESULTS),$(ECO1_FINAL),$(ECO1_RESULTS))

check-handoff-eco2: handoff-eco2
	$(call check_pins,$(HANDOFF_ECO2),$(ECO2_TOP_FINAL)/voq_top.def,$(ECO2_FINAL)/voq_slice.def)
	$(call check_outline,$(HANDOFF_ECO2))
	$(call check_models,eco2,$(ECO2_TOP_FINAL),$(ECO2_TOP_RESULTS),$(ECO2_FINAL),$(ECO2_RESULTS))

check-handoff-g1000: handoff-g1000
	$(call check_pins,$(HANDOFF_G1000),$(G1000_TOP_FINAL)/voq_top.def,$(G1000_SLICE_FINAL)/voq_slice.def)
	$(call check_outline,$(HANDOFF_G1000))
	$(call check_models,g1000,$(G1000_TOP_FINAL),$(G1000_TOP_RESULTS),$(G1000_SLICE_FINAL),$(G1000_SLICE_RESULTS))

# FAULTS THE CHECKS MUST FIND
# The pin check on small abstracts with one pin moved and one strap left out, which must fail, and on
# their correct form, which must pass. The model check on a copy of the base model at the slow corner
# whose setup arc at link_valid is 12 ps longer, which must fail at that port alone.
HANDOFF_PIN_CASES := tests/cases/handoff_pins
HANDOFF_FAULTS := $(HANDOFF_CHECKS)/faults

check-handoff-faults: handoff-base check-handoff-outline-faults
	tclsh scripts/check_lef_pins.tcl $(HANDOFF_PIN_CASES)/block.lef $(HANDOFF_PIN_CASES)/block.def M7 M7
	for fault in moved_pin missing_strap; do \
	  ! tclsh scripts/check_lef_pins.tcl $(HANDOFF_PIN_CASES)/$$fault.lef $(HANDOFF_PIN_CASES)/block.def M7 M7 \
	    || { echo "check-handoff-faults: $$fault.lef passed"; exit 1; }; \
	done
	mkdir -p $(HANDOFF_FAULTS)
	cp $(HANDOFF_BASE)/voq_top.lef $(HANDOFF_FAULTS)/
	tclsh tests/cases/handoff_model/lengthen_arc.tcl $(HANDOFF_BASE)/voq_top_slow.lib $(HANDOFF_FAULTS)/voq_top_slow.lib \
		link_valid setup_rising 12
	$(call port_figures,flat,slow,func,$(HANDOFF_FAULTS)/slow_func.flat,-,$(TOP_FINAL),$(TOP_RESULTS),$(SLICE_FINAL),$(SLICE_RESULTS))
	$(call port_figures,model,slow,func,$(HANDOFF_FAULTS)/slow_func.model,$(HANDOFF_FAULTS)/voq_top_slow.lib,$(TOP_FINAL))
	! tclsh scripts/compare_port_timing.tcl $(HANDOFF_FAULTS)/slow_func.flat $(HANDOFF_FAULTS)/slow_func.model \
		$(HANDOFF_TOLERANCE_PS) > $(HANDOFF_FAULTS)/compare.log
	cat $(HANDOFF_FAULTS)/compare.log
	grep -q '^MISS slow func link_valid setup' $(HANDOFF_FAULTS)/compare.log
	[ `grep -c '^MISS' $(HANDOFF_FAULTS)/compare.log` -eq 1 ]

# The outline check on a small abstract whose overhang its own notes list, which must pass, and on
# copies with an M7 strap running past the outline and an obstruction past its listed extent, each of
# which must fail on that shape
HANDOFF_OUTLINE_CASES := tests/cases/handoff_outline

check-handoff-outline-faults:
	mkdir -p $(HANDOFF_FAULTS)
	tclsh scripts/check_lef_outline.tcl $(HANDOFF_OUTLINE_CASES)/block.lef $(HANDOFF_OUTLINE_CASES)/notes.rst
	! tclsh scripts/check_lef_outline.tcl $(HANDOFF_OUTLINE_CASES)/strap_outside.lef $(HANDOFF_OUTLINE_CASES)/notes.rst \
		> $(HANDOFF_FAULTS)/strap_outside.log
	cat $(HANDOFF_FAULTS)/strap_outside.log
	grep -q '^MISS pin VDD on M7 at 15.528 -0.009 16.072 10.009 ' $(HANDOFF_FAULTS)/strap_outside.log
	! tclsh scripts/check_lef_outline.tcl $(HANDOFF_OUTLINE_CASES)/obstruction_beyond.lef $(HANDOFF_OUTLINE_CASES)/notes.rst \
		> $(HANDOFF_FAULTS)/obstruction_beyond.log
	cat $(HANDOFF_FAULTS)/obstruction_beyond.log
	grep -q '^MISS obstruction on M1 at 0.0 -0.023 20.0 10.0 ' $(HANDOFF_FAULTS)/obstruction_beyond.log
