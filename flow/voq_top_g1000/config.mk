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
