# ============================================================
# genet_bin.toml  Sign-off configuration of the top level
# ============================================================
include = ["signoff/genet_bin.limits.toml", "signoff/genet_bin.common.toml"]
design = "design.json"

# The partitions' final views; an early run may name the views of their
# placement instead, as -D setup_views=build/setup -D slice_views=build/slice
[vars]
setup_views = "build/setup/views"
slice_views = "build/slice/views"

# ------------------------------------------------------------
# Files
# ------------------------------------------------------------
[files]
synth = "build/top/synth.v"
def = "build/top/final.def"
gds = "build/top/final.gds"

# ------------------------------------------------------------
# Slice partition
# ------------------------------------------------------------
[[macro]]
name = "genet_slice"
lef = "$slice_views/genet_slice.lef"
gds = "build/slice/final.gds"
lib = { slow = "$slice_views/genet_slice_ss.lib", typical = "$slice_views/genet_slice_tt.lib", fast = "$slice_views/genet_slice_ff.lib" }


# ------------------------------------------------------------
# Faults
# ------------------------------------------------------------
# A one-line fault of the snapshot crossing that passed every test: after
# a fabric reset it reads idle while the crossings check their withdrawn
# requests. The port bench's runs never access STATUS or a counter in
# those cycles, so the fabric reset bench, an own test, must fail on it
[[fault]]
name = "snapshot_busy_flush"
patch = "tests/faults/snapshot_busy_flush.patch"
command = "make -s bench-fabric-reset"
says = "expected ERROR while snapshot_busy is 1"
