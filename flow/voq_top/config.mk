# DESIGN
export DESIGN_NAME = voq_top
export DESIGN_NICKNAME = voq_top
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/voq_top.sdc
export ADDITIONAL_LEFS = $(SLICE_ABSTRACT)/voq_slice.lef
export ADDITIONAL_LIBS = $(SLICE_ABSTRACT)/voq_slice_slow.lib

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/voq_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SLICE_ABSTRACT)/voq_slice_fast.lib

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/top_outline.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/top_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl

# MACROS
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/top_macros.tcl
export TOP_SLICE_PATTERN = u_slice_([0-7])
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# POWER GRID
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/top_pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SCAN_FIRST_PORT = 32
export SCAN_CLOCK_CHAINS = clk 3 ring_clk 1
export SCAN_EXCLUDE = _sync\.

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1
