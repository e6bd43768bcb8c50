# THE 1000 MHZ GRADE OF THE TOP
# The 900 MHz top's settings, with the grade's constraints. The outline follows from the slice's,
# which the grade pins, so the top keeps release 1.2's die, pins and slice places.
include $(PROJECT_DIR)/flow/voq_top/config.mk

export SDC_FILE = $(PROJECT_DIR)/constraints/voq_top_g1000.sdc

# CLOCK TREE
# The grade aims at 10 ps of hold at the fast corner in sign-off, where the 900 MHz top, repaired at
# 5 ps, kept 3.6 ps on the west cell bus stage's inputs: the repair aims at 15 ps (ps)
export HOLD_SLACK_MARGIN = 15

# PINS
# Every signal pin takes the layer and rectangle that it has in release 1.2's routed top, whose DEF
# make names in TOP_PIN_REFERENCE (top_pins.tcl)
export TOP_PIN_REFERENCE

# PORT BUDGET GUARD
# The top's repair after the tree and at global routing keeps the top's side of each slice pin
# PORT_GUARD_MARGIN ps inside the slice's budget (flow/scripts/top_port_guard.tcl), where the slice's
# view alone let it spend the slice's spare time: rebuilt on a slice of new budgets, the top's side
# of reg_rdata grew by 47 ps (run G14). The port budget check asks for 40 ps; the other 10 ps are
# room for the difference between the flow's parasitics and extraction.
export PORT_GUARD_TCL = $(PROJECT_DIR)/flow/scripts/top_port_guard.tcl
export PORT_GUARD_MARGIN = 50
export PORT_GUARD_SLICE_SDC = $(PROJECT_DIR)/constraints/voq_slice_g1000.sdc
export PORT_GUARD_SLICE_CLOCK = $(SLICE_ABSTRACT)/voq_slice_slow.clock
export PORT_GUARD_TOP_SDC = $(PROJECT_DIR)/constraints/voq_top.sdc

# ROUTING
# Setup under the guard and hold are repaired once more on the extracted detailed routes
# (top_route_repair.tcl), at the hold margin above
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/scripts/top_route_repair.tcl
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)
