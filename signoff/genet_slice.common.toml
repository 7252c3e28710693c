# ============================================================
# genet_slice.common.toml  Slice checks of both revisions
# ============================================================

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/genet_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/genet_slice.sdc"]

# ------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------
# The level's SDC derives these budgets from the top's
[[timing.port]]
name = "clk_core"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.03, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "slice_index*"
modes = ["func", "shift"]
input_ns = [0.03, 0.4]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "rec_*"
modes = ["func", "shift"]
input_ns = [0.03, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "res_*"
modes = ["func", "shift"]
input_ns = [0.03, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "evt_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.4]
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.2, 4.3]
output_ns = [0.0, 4.3]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# In func the chains carry nothing, and the scan ports take the strip's budgets
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.03, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------
# Macros
# ------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# The bench tests the partition where it stands, beside the other partitions' memories
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched after global placement"

# ------------------------------------------------------------
# Static inputs
# ------------------------------------------------------------
[[crossing]]
scheme = "static"
from = ["slice_index"]
reason = "tied to a constant at the top, the slice's place in the interleave"

# ------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["rec_data[45]", "rec_data[46]", "rec_data[47]", "rec_data[48]", "rec_data[49]",
         "rec_data[50]", "rec_data[51]", "rec_data[52]", "rec_data[53]", "rec_data[54]",
         "rec_data[115]", "rec_data[116]", "rec_data[117]", "rec_data[118]", "rec_data[119]",
         "rec_data[120]", "rec_data[121]", "rec_data[122]", "rec_data[123]", "rec_data[124]",
         "rec_data[185]", "rec_data[186]", "rec_data[187]", "rec_data[188]", "rec_data[189]",
         "rec_data[190]", "rec_data[191]", "rec_data[192]", "rec_data[193]", "rec_data[194]"]
reason = "each E_k steps from e_k by multiples of 1024, so its sign rests on the upper 26 bits alone and the low 10 bits of e0, e1 and e2 are never read"
