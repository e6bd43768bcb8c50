include = ["signoff/voq_top.limits.toml", "signoff/voq_top_budgets.toml", "signoff/voq_top_shared.toml"]
design = "designs/voq_top.json"

[files]
synth = "build/voq_top/synth/voq_top.v"
def = "build/voq_top/final/voq_top.def"
gds = "build/voq_top/final/voq_top.gds"

[[macro]]
name = "voq_slice"
lef = "build/voq_slice/views/voq_slice.lef"
gds = "build/voq_slice/final/voq_slice.gds"
lib = { slow = "build/voq_slice/views/voq_slice_slow.lib", fast = "build/voq_slice/views/voq_slice_fast.lib", typical = "build/voq_slice/views/voq_slice_typical.lib" }
