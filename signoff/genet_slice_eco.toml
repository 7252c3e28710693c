# ============================================================
# genet_slice_eco.toml  Sign-off of the slice's functional ECO revision
# ============================================================
include = ["signoff/genet_slice.limits.toml", "signoff/genet_slice.common.toml"]
design = "build/eco/genet_slice.json"

# ------------------------------------------------------------
# Files
# ------------------------------------------------------------
# synth is the revision's RTL synthesized, the reference of equivalence
[files]
synth = "build/eco/slice/synth.v"
def = "build/eco/slice/final.def"
gds = "build/eco/slice/final.gds"

# ------------------------------------------------------------
# Frozen base layout
# ------------------------------------------------------------
[frozen]
start = "build/slice/final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

# ------------------------------------------------------------
# Size of the change
# ------------------------------------------------------------
# At most 2% of the slice's cells may be added or moved
[[goal]]
figure = "eco_changed_cells_pct"
value = "(cells_added + cells_moved) * 100.0 / placed_cells"
max = 2.0

# The change is wired into spares: no cell of the base is added, removed,
# moved or resized
[[goal]]
figure = "eco_base_cells_changed"
value = "cells_added + cells_removed + cells_moved + cells_resized"
max = 0
