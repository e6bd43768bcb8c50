include = ["signoff/voq_slice.limits.toml", "signoff/voq_slice_budgets.toml", "signoff/voq_slice_shared.toml"]
design = "designs/voq_slice_eco1.json"

[files]
synth = "build/eco1/voq_slice/synth/voq_slice.v"
def = "build/eco1/voq_slice/final/voq_slice.def"
gds = "build/eco1/voq_slice/final/voq_slice.gds"

[frozen]
start = "build/voq_slice/final/voq_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_bank_arbiter/*"]
reason = "The change is confined to the bank arbiter. Its old gates are replaced, and its twelve new loss-count flops join existing clock leaves. The layout stage removes no cell outside the arbiter and reuses any that fed only the arbiter's old gates."

[[goal]]
figure = "eco_cells"
value = "cells_added + cells_moved"
max = 400

# The routed base slice counts 2,728 registers in its own sign-off (figure registers), and the
# change adds the twelve flops of the loss counts
[[goal]]
figure = "registers"
max = 2740

# The change's own flops, from the synthesized eco1 slice against the base's 2,728
[[goal]]
figure = "eco_flops"
value = "registers - 2728"
max = 12

# Cells other than the new flops, added less removed. The figure holds the buffers of timing repair
# too, which the frozen check does not tell from logic, so it is recorded only; make eco1-size holds
# the logic gates alone under 80.
[[goal]]
figure = "eco_net_cells"
value = "cells_added - cells_removed - (registers - 2728)"
