include = ["signoff/voq_slice.limits.toml", "signoff/voq_slice_budgets.toml", "signoff/voq_slice_shared.toml"]
design = "designs/voq_slice_eco2.json"

# The patched RTL and testbench copies that make eco2-rtl and eco2-tb write, and the layout that make
# eco2-layout builds from eco1's routed slice
[files]
synth = "build/eco2/voq_slice/synth/voq_slice.v"
def = "build/eco2/voq_slice/final/voq_slice.def"
gds = "build/eco2/voq_slice/final/voq_slice.gds"

# ECO 2 is a change in metal only on eco1's routed slice, whose cells and places stand as released:
# its gates are spare cells of that slice, connected anew, and only wiring changes. No cell is added,
# moved or removed, and the clock tree keeps its cells, places and sinks, since the hold bit's flop is
# a spare flop that the tree already clocks.
[frozen]
start = "build/eco1/voq_slice/final/voq_slice.def"
keep = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "ECO 2 is built from the spare cells of eco1's routed slice and routed in metal; its cells, places, fill and clock tree stay as they are."

# No cell is added, moved or removed by a metal change
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved + cells_removed"
max = 0

# The synthesized eco2 slice counts eco1's 2,740 registers and the hold bit. The layout takes that
# register from a spare flop, so it has no flop more than eco1's (make spare-cells).
[[goal]]
figure = "registers"
max = 2741

[[goal]]
figure = "eco_flops"
value = "registers - 2740"
max = 1
