# ============================================================
# genet_slice.toml  Sign-off configuration of the slice partition
# ============================================================
include = ["signoff/genet_slice.limits.toml", "signoff/genet_slice.common.toml"]
design = "designs/genet_slice.json"

# ------------------------------------------------------------
# Files
# ------------------------------------------------------------
[files]
synth = "build/slice/synth.v"
def = "build/slice/final.def"
gds = "build/slice/final.gds"
