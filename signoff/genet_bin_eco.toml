# ============================================================
# genet_bin_eco.toml  Sign-off of the top with the ECO revision's slices
# ============================================================
include = ["signoff/genet_bin.limits.toml", "signoff/genet_bin.common.toml"]
design = "build/eco/genet_bin.json"

[vars]
setup_views = "build/setup/views"
slice_views = "build/eco/slice/views"

# ------------------------------------------------------------
# Files
# ------------------------------------------------------------
# The top's layout is the base one, the same file, so it needs no [frozen]
# table; only its stream holds the revision's slices
[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/eco/top/final.gds"

# ------------------------------------------------------------
# Slice partition of the revision
# ------------------------------------------------------------
[[macro]]
name = "genet_slice"
lef = "$slice_views/genet_slice.lef"
gds = "build/eco/slice/final.gds"
lib = { slow = "$slice_views/genet_slice_ss.lib", typical = "$slice_views/genet_slice_tt.lib", fast = "$slice_views/genet_slice_ff.lib" }
report = "build/signoff/genet_slice_eco/report.json"
