include = ["signoff/voq_slice.limits.toml", "signoff/voq_slice_budgets.toml", "signoff/voq_slice_shared.toml"]
design = "designs/voq_slice.json"

[files]
synth = "build/voq_slice/synth/voq_slice.v"
def = "build/voq_slice/final/voq_slice.def"
gds = "build/voq_slice/final/voq_slice.gds"
