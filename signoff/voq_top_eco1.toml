include = ["signoff/voq_top.limits.toml", "signoff/voq_top_budgets.toml", "signoff/voq_top_shared.toml"]
design = "designs/voq_top_eco1.json"

# The top level is frozen: make eco1-top copies the base top's routed database as it stands and only
# merges its GDS again with the changed slice's. A [frozen] table would compare that copy with itself,
# which the sign-off command refuses, so this configuration has none.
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
