include = ["signoff/voq_top.limits.toml", "signoff/voq_top_common.toml"]
design = "designs/voq_top_eco1.json"

# The top's own layout is the frozen base's; only its GDS is merged again, with the changed slice.
[files]
synth = "build/voq_top/synth/voq_top.v"
def = "build/eco1/voq_top/final/voq_top.def"
gds = "build/eco1/voq_top/final/voq_top.gds"

[[macro]]
name = "voq_slice"
lef = "build/eco1/voq_slice/views/voq_slice.lef"
gds = "build/eco1/voq_slice/final/voq_slice.gds"
lib = { slow = "build/eco1/voq_slice/views/voq_slice_slow.lib", fast = "build/eco1/voq_slice/views/voq_slice_fast.lib", typical = "build/eco1/voq_slice/views/voq_slice_typical.lib" }
report = "build/signoff/voq_slice_eco1/report.json"

# ECO 1
[frozen]
start = "build/voq_top/final/voq_top.def"
keep = ["ports", "netlist", "clock_tree", "placement", "pins", "pin_order", "outline"]
reason = "ECO 1 changes only the inside of the slices; the top's netlist, tree, placement and pins stay as routed"

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 0
