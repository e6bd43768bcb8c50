# ECO 1
# The frozen RTL and testbench stay as they are. Each revision's change is a patch, applied here to a
# copy under the build folder.
ECO1_DIR = $(BUILD)/eco1
ECO1_RTL_STAMP = $(ECO1_DIR)/rtl/.patched
ECO1_TB_STAMP = $(ECO1_DIR)/tb/.patched
ECO1_TB_RTL = $(addprefix $(ECO1_DIR)/,$(TB_RTL))
ECO1_TB_SOURCES = $(addprefix $(ECO1_DIR)/,$(TB_SOURCES))
ECO1_TB_RUNS = walk_losses
ECO1_PATCH = patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: eco1-rtl eco1-tb eco1-bench eco1-bench-base eco1-synth eco1-equiv

# PATCHED COPIES
$(ECO1_RTL_STAMP): eco/eco1.patch $(wildcard rtl/*/*)
	rm -rf $(ECO1_DIR)/rtl
	mkdir -p $(ECO1_DIR)
	cp -r rtl $(ECO1_DIR)/rtl
	$(ECO1_PATCH) -d $(ECO1_DIR) < eco/eco1.patch
	touch $@

$(ECO1_TB_STAMP): eco/eco1_tb.patch $(wildcard tb/*)
	rm -rf $(ECO1_DIR)/tb
	mkdir -p $(ECO1_DIR)
	cp -r tb $(ECO1_DIR)/tb
	$(ECO1_PATCH) -d $(ECO1_DIR) < eco/eco1_tb.patch
	touch $@

eco1-rtl: $(ECO1_RTL_STAMP)
eco1-tb: $(ECO1_TB_STAMP)

# TESTBENCH
# Every run of the testbench, and the runs that ECO 1 adds, on the patched RTL
eco1-bench: $(ECO1_RTL_STAMP) $(ECO1_TB_STAMP)
	$(MAKE) --no-print-directory bench TB_DIR=$(ECO1_DIR)/bench TB_RTL="$(ECO1_TB_RTL)" \
	  TB_SOURCES="$(ECO1_TB_SOURCES)" TB_RUNS="$(TB_RUNS) $(ECO1_TB_RUNS)"

# The added runs on the frozen RTL, where the walk is held off for as long as dequeues keep its bank.
# This target passes only when they fail there on the walk's bound.
eco1-bench-base: $(ECO1_TB_STAMP)
	! $(MAKE) --no-print-directory bench TB_DIR=$(ECO1_DIR)/bench_base \
	  TB_SOURCES="$(ECO1_TB_SOURCES)" TB_RUNS="$(ECO1_TB_RUNS)"
	grep -q 'walk waited [0-9]* cycles for a read' $(ECO1_DIR)/bench_base/walk_losses.log

# SYNTHESIS
# The slice from the patched RTL, by the frozen design's call, for the sign-off of ECO 1 and for the
# layout script, which copies the changed cones from it
ECO1_SLICE_NETLIST = $(ECO1_DIR)/voq_slice/synth/voq_slice.v

$(ECO1_SLICE_NETLIST): $(ECO1_RTL_STAMP) constraints/voq_slice.sdc tools/synth.tcl
	$(call synthesize,voq_slice,$(ECO1_DIR)/voq_slice/synth,constraints/voq_slice.sdc,$(addprefix $(ECO1_DIR)/,$(SLICE_RTL)),,$(SLICE_KEPT_MODULES),0,$(SRAM_LIB),$(SRAM_LEF))

eco1-synth: $(ECO1_SLICE_NETLIST)

# EQUIVALENCE
# The eco1 slice netlist against the patched RTL, with scan_en held low
eco1-equiv: $(ECO1_SLICE_NETLIST)
	$(call equivalence_job,$(ECO1_DIR)/voq_slice/equivalence,voq_slice $(ECO1_DIR)/voq_slice/synth \
	  $(ECO1_DIR)/voq_slice/synth/stages $(ECO1_SLICE_NETLIST) "" $(EQUIVALENCE_LIBS) $(SRAM_LIB))
	$(call equivalence,$(shell realpath -m $(ECO1_DIR)/voq_slice/equivalence))

# LAYOUT
# The change as a stage of its own on the routed base slice. The script leaves the filled database in
# a work folder of the flow's form, and the stock final steps write the DEF, netlist, parasitics and
# GDS from it as they do for the base.
ECO1_SLICE_DIR = $(abspath $(ECO1_DIR))/voq_slice
ECO1_RESULTS = $(ECO1_SLICE_DIR)/results/asap7/voq_slice/base
ECO1_REPORTS = $(ECO1_SLICE_DIR)/reports/asap7/voq_slice/base
ECO1_LOGS = $(ECO1_SLICE_DIR)/logs/asap7/voq_slice/base
ECO1_FINAL = $(ECO1_SLICE_DIR)/final
ECO1_BASE_RESULTS := $(SLICE_RESULTS)
ECO1_BASE_NETLIST := $(SLICE_NETLIST)
eco1_orfs = $(orfs) DESIGN_CONFIG=$(PROJECT_DIR)/$(SLICE_CONFIG) WORK_HOME=$(ECO1_SLICE_DIR) \
	SYNTH_NETLIST_FILES=$(abspath $(ECO1_SLICE_NETLIST))

.PHONY: eco1-layout eco1-views eco1-top eco1-equiv-layout

# $(call eco1_layout,BASE_DATABASE,RESULTS,REPORTS) runs the layout stage on a routed base slice
eco1_layout = ECO_BASE_DB=$(1) ECO_BASE_SPEF=$(ECO1_BASE_RESULTS)/6_final.spef \
	ECO_BASE_CHAINS=$(ECO1_BASE_RESULTS)/scan_chains.txt ECO_BASE_NETLIST=$(ECO1_BASE_NETLIST) \
	ECO_NETLIST=$(ECO1_SLICE_NETLIST) ECO_MODULE=voq_bank_arbiter ECO_INSTANCE=u_bank_arbiter ECO_PARENT=voq_slice \
	ECO_SDC=$(PROJECT_DIR)/constraints/voq_slice.sdc ECO_RESULTS=$(2) ECO_REPORTS=$(3) \
	ECO_DONT_USE="$(FLOW_DONT_USE)" FLOW_HOME=$(FLOW_HOME) $(pnr_script) eco/eco1_layout.tcl

$(ECO1_RESULTS)/6_1_fill.odb: $(ECO1_BASE_RESULTS)/6_final.odb $(ECO1_BASE_NETLIST) $(ECO1_SLICE_NETLIST) \
		eco/eco1_layout.tcl flow/scripts/slow_fast_libraries.tcl constraints/voq_slice.sdc
	mkdir -p $(ECO1_RESULTS) $(ECO1_REPORTS) $(ECO1_LOGS)
	cp $(ECO1_BASE_RESULTS)/5_route.sdc $(ECO1_BASE_RESULTS)/6_1_fill.sdc $(ECO1_RESULTS)/
	$(call eco1_layout,$(ECO1_BASE_RESULTS)/6_final.odb,$(ECO1_RESULTS),$(ECO1_REPORTS)) \
	  > $(ECO1_LOGS)/eco1_layout.log 2>&1 || { tail -30 $(ECO1_LOGS)/eco1_layout.log; exit 1; }

$(ECO1_RESULTS)/6_final.gds: $(ECO1_RESULTS)/6_1_fill.odb
	$(eco1_orfs) do-6_final.sdc do-6_report do-gds

$(ECO1_FINAL)/voq_slice.gds: $(ECO1_RESULTS)/6_final.gds
	$(call final_copy,$(ECO1_RESULTS),$(ECO1_FINAL),voq_slice)

eco1-layout: $(ECO1_FINAL)/voq_slice.gds

# A base in which an old arbiter gate reads one input through a buffer outside the arbiter, as repair
# leaves them. The gate goes, and where no copy reads that function the buffer would be left driving
# nothing: the layout stage must stop on it. The pins tried are the inputs of the gates that the stage
# removed from this base, where another removed gate drives the net, in the order of its report (a
# buffer there reads the old arbiter's inner logic). Where a copy does read the function, the stage
# rightly reuses the buffer and completes, and the next pin is tried. This target passes only when the
# stage stops with its message on one of the first ECO1_FAULT_TRIES pins, and fails on any other error.
ECO1_FAULT_DIR = $(abspath $(ECO1_DIR))/fault_split_buffer
ECO1_FAULT_TRIES = 4

.PHONY: eco1-layout-fault
eco1-layout-fault: $(ECO1_RESULTS)/6_1_fill.odb $(ECO1_BASE_RESULTS)/6_final.odb $(ECO1_BASE_NETLIST) \
		$(ECO1_SLICE_NETLIST) $(wildcard tests/cases/eco1_layout/*.tcl)
	rm -rf $(ECO1_FAULT_DIR)
	mkdir -p $(ECO1_FAULT_DIR)
	CASE_BASE_DB=$(ECO1_BASE_RESULTS)/6_final.odb CASE_REPORT=$(ECO1_REPORTS)/eco1_layout.txt \
	CASE_OUT=$(ECO1_FAULT_DIR)/candidates.txt FLOW_HOME=$(FLOW_HOME) \
	$(pnr_script) tests/cases/eco1_layout/split_candidates.tcl > $(ECO1_FAULT_DIR)/candidates.log 2>&1 \
	  || { tail -5 $(ECO1_FAULT_DIR)/candidates.log; exit 1; }
	head -$(ECO1_FAULT_TRIES) $(ECO1_FAULT_DIR)/candidates.txt > $(ECO1_FAULT_DIR)/tried.txt
	try=0; while read cell pin; do try=$$((try + 1)); dir=$(ECO1_FAULT_DIR)/try$$try; \
	  mkdir -p $$dir/base $$dir/results $$dir/reports; \
	  CASE_BASE_DB=$(ECO1_BASE_RESULTS)/6_final.odb CASE_PIN="$$cell $$pin split_buffer" \
	  CASE_RESULTS=$$dir/base FLOW_HOME=$(FLOW_HOME) \
	  $(pnr_script) tests/cases/eco1_layout/split_buffer.tcl > $$dir/split_buffer.log 2>&1 \
	    || { echo "eco1-layout-fault: the case failed on $$cell $$pin"; tail -5 $$dir/split_buffer.log; exit 1; }; \
	  if $(call eco1_layout,$$dir/base/6_final.odb,$$dir/results,$$dir/reports) > $$dir/eco1_layout.log 2>&1; then \
	    echo "eco1-layout-fault: $$cell $$pin: the stage completed, a copy reads the function"; \
	  elif grep 'split_buffer, outside the arbiter, fed only old gates of it, and no copy reads its function' \
	      $$dir/eco1_layout.log; then \
	    echo "eco1-layout-fault: $$cell $$pin: the stage stopped on the buffer ($$dir)"; exit 0; \
	  else \
	    echo "eco1-layout-fault: $$cell $$pin: the stage failed otherwise"; tail -5 $$dir/eco1_layout.log; exit 1; \
	  fi; \
	done < $(ECO1_FAULT_DIR)/tried.txt; \
	echo "eco1-layout-fault: the stage stopped on none of the $$try pins tried"; exit 1

# Views of the changed slice, from its database and parasitics, as the base's are written
ECO1_VIEWS = $(ECO1_SLICE_DIR)/views

$(ECO1_VIEWS)/voq_slice.lef: $(ECO1_RESULTS)/6_final.gds flow/scripts/slice_abstract.tcl flow/scripts/corner_libraries.tcl
	$(call slice_views,$(ECO1_RESULTS)/6_final.odb,$(ECO1_VIEWS),$(ECO1_RESULTS)/6_final.spef)

eco1-views: $(ECO1_VIEWS)/voq_slice.lef

# TOP
# The top level is frozen. Its routed database is copied as it stands, and only its GDS is merged
# again, with the changed slice's.
ECO1_TOP_DIR = $(abspath $(ECO1_DIR))/voq_top
ECO1_TOP_RESULTS = $(ECO1_TOP_DIR)/results/asap7/voq_top/base
ECO1_TOP_FINAL = $(ECO1_TOP_DIR)/final
eco1_top_orfs = $(orfs) DESIGN_CONFIG=$(PROJECT_DIR)/$(TOP_CONFIG) WORK_HOME=$(ECO1_TOP_DIR) \
	SYNTH_NETLIST_FILES=$(TOP_NETLIST) SLICE_ABSTRACT=$(ECO1_VIEWS) SLICE_GDS=$(ECO1_FINAL)/voq_slice.gds

$(ECO1_TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.gds $(ECO1_FINAL)/voq_slice.gds $(ECO1_VIEWS)/voq_slice.lef
	rm -rf $(ECO1_TOP_RESULTS)
	mkdir -p $(ECO1_TOP_RESULTS) $(ECO1_TOP_DIR)/logs/asap7/voq_top/base $(ECO1_TOP_DIR)/reports/asap7/voq_top/base
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc \
	  $(TOP_RESULTS)/6_final.spef $(ECO1_TOP_RESULTS)/
	$(eco1_top_orfs) do-gds

$(ECO1_TOP_FINAL)/voq_top.gds: $(ECO1_TOP_RESULTS)/6_final.gds
	$(call final_copy,$(ECO1_TOP_RESULTS),$(ECO1_TOP_FINAL),voq_top)

eco1-top: $(ECO1_TOP_FINAL)/voq_top.gds

# EQUIVALENCE OF THE CHANGED LAYOUT
# The routed eco1 slice against the patched RTL, with scan_en held low and the scan outputs taken off
ECO1_EQUIV_LAYOUT = $(ECO1_DIR)/voq_slice/equivalence_layout

eco1-equiv-layout: $(ECO1_FINAL)/voq_slice.gds
	$(call scan_reference,$(ECO1_EQUIV_LAYOUT)/reference,$(addprefix $(ECO1_DIR)/,$(SLICE_RTL)))
	$(call equivalence_job,$(ECO1_EQUIV_LAYOUT),voq_slice $(ECO1_EQUIV_LAYOUT)/reference \
	  $(ECO1_DIR)/voq_slice/synth/stages $(ECO1_FINAL)/voq_slice.v scan_out $(EQUIVALENCE_LIBS) $(SRAM_LIB))
	$(call equivalence,$(shell realpath -m $(ECO1_EQUIV_LAYOUT)))

# OWN CHECKS OF THE ECO 1 REVISION
# Flat timing of the frozen top with eight changed slices, and a scan shift through the changed
# slice's chains, which took the new flops
.PHONY: eco1-flat-timing eco1-scan-shift

eco1-flat-timing: $(ECO1_TOP_FINAL)/voq_top.gds
	$(MAKE) --no-print-directory flat-timing FLAT_DIR=$(abspath $(ECO1_DIR))/flat FLAT_TOP_FINAL=$(ECO1_TOP_FINAL) \
	  FLAT_SLICE_FINAL=$(ECO1_FINAL) FLAT_SLICE_RESULTS=$(ECO1_RESULTS)

eco1-scan-shift: $(ECO1_FINAL)/voq_slice.gds
	$(call scan_shift,$(abspath $(ECO1_DIR))/scan_slice,voq_slice,$(ECO1_RESULTS)/scan_chains.txt,-,$(ECO1_FINAL)/voq_slice.v)

# SIZE OF THE CHANGE
# Cells of the routed eco1 slice against the routed base, from both DEFs and netlists. The logic gates
# added less those removed must stay under the gate limit, so a net of exactly 80 fails. The buffers that timing repair added are
# counted apart and checked against the layout stage's log. The check reads the layouts as they are
# built and builds nothing, so a missing file fails it.
ECO1_GATE_LIMIT ?= 80
ECO1_FLOP_LIMIT ?= 12

.PHONY: eco1-size
eco1-size:
	tclsh scripts/eco_size.tcl $(SLICE_FINAL)/voq_slice.def $(SLICE_FINAL)/voq_slice.v \
	  $(ECO1_FINAL)/voq_slice.def $(ECO1_FINAL)/voq_slice.v $(ECO1_LOGS)/eco1_layout.log \
	  $(ECO1_GATE_LIMIT) $(ECO1_FLOP_LIMIT)

# The four-state run of the testbench on the patched RTL and testbench
.PHONY: eco1-bench-four-state
eco1-bench-four-state: $(ECO1_RTL_STAMP) $(ECO1_TB_STAMP)
	$(MAKE) --no-print-directory bench-four-state TB_DIR=$(ECO1_DIR)/bench TB_RTL_ROOT=$(ECO1_DIR) \
	  TB_SOURCES="$(ECO1_TB_SOURCES)"
