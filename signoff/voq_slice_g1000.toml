include = ["signoff/voq_slice_g1000.limits.toml", "signoff/voq_slice_g1000_budgets.toml", "signoff/voq_slice_shared.toml"]
design = "designs/voq_slice_g1000.json"

# The grade's RTL is eco2's patched copy with the grade's own patch (make g1000-rtl), and its layout
# is built anew from that RTL at the grade's clock under build/g1000 (make g1000-final-slice)
[files]
synth = "build/g1000/voq_slice/synth/voq_slice.v"
def = "build/g1000/voq_slice/final/voq_slice.def"
gds = "build/g1000/voq_slice/final/voq_slice.gds"
