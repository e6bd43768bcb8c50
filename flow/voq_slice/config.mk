# DESIGN
export DESIGN_NAME = voq_slice
export DESIGN_NICKNAME = voq_slice
export PLATFORM = asap7
export SDC_FILE = $(PROJECT_DIR)/constraints/voq_slice.sdc
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export ADDITIONAL_LEFS = $(SRAM_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB)

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)
export GDS_ALLOW_EMPTY = fake.*

# FLOORPLAN
export SLICE_UTILIZATION = 0.53
# Placed cell area over the scan netlist's, measured at placement (2,059.4 against 1,976.9 um2)
export SLICE_PLACE_GROWTH = 1.042
export SLICE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/slice_outline.tcl
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/slice_pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/scan_swap.tcl
# The pending-flush list's offer keeps its own net, which ECO 2 cuts in metal (scan_swap.tcl)
export KEPT_PORT_NETS = u_flush_list.pick_valid
export SLICE_PIN_LAYER = M5
export SLICE_PIN_PITCH = 0.192

# MACROS
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/slice_macros.tcl
export SLICE_WALK_CHANNEL = 24
# The stacked banks wall off the two sides of the slice from the walk channel. A gap between them (um)
# gives the upper half a way through, where all of its wires would otherwise crowd under the lower bank.
# M2 and M4, the horizontal layers, cannot cross a bank, so every wire between a side and the channel
# passes the gap or the strip below the lower bank. At 9 um the gaps overflowed on 228 tracks once the
# pending-flush list kept its boundary and stood east of the banks (runs SC2 to SC10).
export SLICE_BANK_GAP = 11
export SLICE_BANK_PATTERN = u_bank([0-3])
export SLICE_QA_PATTERN = u_qa
export SLICE_QB_PATTERN = u_qb
export MACRO_PLACE_HALO = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# POWER GRID
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/slice_pdn.tcl
# M5 straps: width, spacing, pitch and offset (um)
export SLICE_M5_STRAPS = 0.12 0.072 4.32 1.08
# Supply vias onto the SRAMs' M4 bars stay this far (um) from the pin edge (slice_sram_edges.tcl)
export POST_PDN_TCL = $(PROJECT_DIR)/flow/scripts/slice_sram_edges.tcl
export SLICE_VIA_KEEPOUT = 0.3

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/spare_place.tcl
export SCAN_CLOCK_CHAINS = clk 4
export SCAN_EXCLUDE =
# Once the clock tree stands, each chain is walked again by its registers' clock arrival (post_cts.tcl)
export SCAN_ORDER_BY_CLOCK = 1
# Each scan output keeps a buffer of its own once the chains are walked again (post_cts.tcl)
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# SPARE CELLS
# Inserted after global placement, ahead of the stitching (spare_place.tcl, spare_cells.tcl). Every
# island holds SPARE_MIX, which carries the kinds and counts that ECO 2 needs, and the second drive
# strengths and the other kinds of ECO 1's logic are dealt over the islands. The islands keep out of the
# congested strip along the south edge (um, x0 y0 x1 y1) and lie SPARE_SPACING um apart at least.
export SPARE_NEXT_TCL = $(PROJECT_DIR)/flow/scripts/scan_stitch.tcl
export SPARE_ISLANDS = 6
export SPARE_SPACING = 12
export SPARE_KEEPOUT = 0 0 84.672 10
export SPARE_FLAVOR = ASAP7_75t_L
export SPARE_MIX = SDFHx1 1 SDFHx2 1 INVx1 2 INVx2 1 AND2x2 1 OR2x2 1 AND5x1 2 OR5x1 1 AO32x1 1 BUFx2 2 BUFx4 1
export SPARE_SPREAD = NAND2x1 NAND2x2 AND2x4 AND3x1 AND3x2 AND5x2 OR2x4 OR3x1 OR3x2 OR5x2 AO21x1 AO21x2 AO32x2 AO33x2 AO33x2 AO221x1 AO221x2 AO331x1 AO331x2 AO332x1 AO332x2 OA21x2 OA21x2 OA211x2 OA211x2 XOR2x1 XOR2x2 XNOR2x1 XNOR2x2
export SPARE_TIE = TIELOx1
export SPARE_TIE_FANOUT = 16
export SPARE_CLOCK = clk
export SPARE_UNITS = u_regs u_flush_list u_bank_arbiter

# CLOCK TREE
# Sign-off reads hold at FF up to 4.3 ps worse than the repair on global routes, and flat timing of
# the top reads it a few ps worse than the slice alone, so the repair aims at 15 ps (ps, the
# libraries' unit; runs HM1 to HM9).
export HOLD_SLACK_MARGIN = 15
# Hold buffers at that margin also land on port inputs that feed clock gate enables, which took the
# worst setup at SS to +30.6 ps in sign-off (HM6). The repair keeps 30 ps of setup on every path.
export SETUP_SLACK_MARGIN = 30
# The port budgets' reference register is chosen again on the finished tree (post_cts.tcl)
export REFERENCE_AFTER_TREE = 1
# Setup kept in hand on the walker's paths to the banks' read pins for ECO 1 (ps, constraints/voq_slice.sdc)
export SLICE_ECO_HEADROOM = 200
# Setup kept in hand on the paths that ECO 2's spare gates join (ps, constraints/voq_slice.sdc)
export SLICE_ECO2_HEADROOM = 60
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
# The SRAM ports' clock gates join the tree once it stands, through a buffer for each SRAM fed from
# the tree net at which its clock pins arrive CTS_MACRO_LEAD ps ahead of the registers (pre_cts.tcl,
# post_cts.tcl). A gate drives the macro's 25 fF clock pin alone, hence the strong cell.
export CTS_GATED_MACROS = fakeregfile_128x64
export CTS_MACRO_GATE = ICGx8DC_ASAP7_75t_L
export CTS_MACRO_BUFFER = BUFx4_ASAP7_75t_L
export CTS_MACRO_LEAD = 0
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/scripts/post_cts.tcl
export FLOW_SDC = $(SDC_FILE)

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5
export SKIP_REPORT_METRICS = 1
