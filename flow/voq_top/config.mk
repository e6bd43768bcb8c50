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
# M6 strap pairs: width, spacing and the pitch aimed at (um); top_pdn.tcl fits the pitch to the rows
export TOP_M6_STRAPS = 0.544 0.096 6.4
# M7 straps: width, spacing, pitch and offset (um), which the pin placement keeps clear of
export TOP_M7_STRAPS = 0.544 0.16 5.4 2.7
# Via cut pitch in x and y (um)
export TOP_V5_CUT_PITCH = 0.072 0.08
export TOP_V6_CUT_PITCH = 0.34 0.08

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/spare_place.tcl
# Registers within this many cells of a slice pin are held by the pins they serve, in regions that
# they fill to this share (top_post_place.tcl, which the spare step runs after it)
export TOP_PORT_PATH_DEPTH = 5
export TOP_PORT_PATH_FILL = 0.2
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_FIRST_PORT = 32
export SCAN_CLOCK_CHAINS = clk 3 ring_clk 1
export SCAN_EXCLUDE = _sync\.

# SPARE CELLS
# As in the slice, ahead of the top's own step after global placement (top_post_place.tcl), which
# places again around them and stitches the chains. The top's logic lies in the spine and its ends, and
# its mix follows the kinds that the top's own logic uses most. The spine's congested middle is counted,
# not kept out, since most of the logic lies there.
export SPARE_NEXT_TCL = $(PROJECT_DIR)/flow/scripts/top_post_place.tcl
export SPARE_ISLANDS = 8
export SPARE_SPACING = 15
export SPARE_KEEPOUT =
export SPARE_FLAVOR = ASAP7_75t_L
export SPARE_MIX = SDFHx1 1 SDFHx2 1 INVx1 2 INVx2 1 AND2x2 1 OR2x2 1 NOR2x1 1 AO21x1 1 AO32x1 1 BUFx2 2 BUFx4 1
export SPARE_SPREAD = NAND2x1 NAND2x2 NOR2x2 AND2x4 OR2x4 AND3x1 AND3x2 OR3x1 OR3x2 AO21x2 AO32x2 AO221x1 AO221x2 AO222x2 AO222x2 AO332x1 AO332x2 OA211x2 OA211x2 OA332x1 OA332x2 XOR2x1 XOR2x2
export SPARE_TIE = TIELOx1
export SPARE_TIE_FANOUT = 16
export SPARE_CLOCK = clk
export SPARE_UNITS =

# CLOCK TREE
# The slices stay on the tree: their views carry each slice's insertion delay as its clock pin's
# clock tree path, and the tree builder balances that pin early by as much.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export HOLD_SLACK_MARGIN = 5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# GDS
# The slices' own GDS goes into the top's; their SRAMs have none.
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
