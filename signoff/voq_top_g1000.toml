include = ["signoff/voq_top_g1000.limits.toml", "signoff/voq_top_g1000_budgets.toml", "signoff/voq_top_shared.toml"]
design = "designs/voq_top_g1000.json"

# The grade's top, built anew from its RTL at the grade's clock under build/g1000 on the grade's slice
# views (make g1000-final-top)
[files]
synth = "build/g1000/voq_top/synth/voq_top.v"
def = "build/g1000/voq_top/final/voq_top.def"
gds = "build/g1000/voq_top/final/voq_top.gds"

[[macro]]
name = "voq_slice"
lef = "build/g1000/voq_slice/views/voq_slice.lef"
gds = "build/g1000/voq_slice/final/voq_slice.gds"
lib = { slow = "build/g1000/voq_slice/views/voq_slice_slow.lib", fast = "build/g1000/voq_slice/views/voq_slice_fast.lib", typical = "build/g1000/voq_slice/views/voq_slice_typical.lib" }
report = "build/signoff/voq_slice_g1000/report.json"
