include = ["signoff/voq_top.limits.toml", "signoff/voq_top_budgets.toml", "signoff/voq_top_shared.toml"]
design = "designs/voq_top_eco2.json"

# The top level is frozen, as for ECO 1: its routed database is the base top's, and only its GDS is
# merged again with the changed slice's (make eco2-top), so this configuration has no [frozen] table.
[files]
synth = "build/voq_top/synth/voq_top.v"
def = "build/eco2/voq_top/final/voq_top.def"
gds = "build/eco2/voq_top/final/voq_top.gds"

[[macro]]
name = "voq_slice"
lef = "build/eco2/voq_slice/views/voq_slice.lef"
gds = "build/eco2/voq_slice/final/voq_slice.gds"
lib = { slow = "build/eco2/voq_slice/views/voq_slice_slow.lib", fast = "build/eco2/voq_slice/views/voq_slice_fast.lib", typical = "build/eco2/voq_slice/views/voq_slice_typical.lib" }
report = "build/signoff/voq_slice_eco2/report.json"
