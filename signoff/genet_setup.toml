# ============================================================
# genet_setup.toml  Sign-off configuration of the setup partition
# ============================================================
include = "signoff/genet_setup.limits.toml"
design = "designs/genet_setup.json"

# ------------------------------------------------------------
# Files
# ------------------------------------------------------------
[files]
synth = "build/setup/synth.v"
def = "build/setup/final.def"
gds = "build/setup/final.gds"

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/genet_setup.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/genet_setup.sdc"]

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
name = "tri_*"
modes = ["func", "shift"]
input_ns = [0.05, 0.575]
output_ns = [0.0, 0.52]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cfg_*"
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
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The bench tests the partition where it stands, beside the other partitions' memories
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace the plain ones after the floorplan and are stitched after global placement"
