# ============================================================
# genet_bin.common.toml  Top-level checks of both revisions
# ============================================================

# ------------------------------------------------------------
# Modes
# ------------------------------------------------------------
[[mode]]
name = "func"
sdc = ["constraints/genet_bin.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/genet_bin.sdc"]

# ------------------------------------------------------------
# Port budgets in the other mode
# ------------------------------------------------------------
# The specification budgets the links in func and the scan ports in shift.
# The SDC keeps each budget in both modes.
[[timing.port]]
name = "tri_*"
modes = ["shift"]
input_ns = [0.05, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bin_*"
modes = ["shift"]
input_ns = [0.05, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ahb_*"
modes = ["shift"]
input_ns = [0.1, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# HRESETn is released synchronously to HCLK, so it takes the AHB-Lite budget
[[timing.port]]
name = "rst_fabric_n"
modes = ["func", "shift"]
input_ns = [0.1, 1.1]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# ------------------------------------------------------------
# Partitions
# ------------------------------------------------------------
[[macro]]
name = "genet_setup"
lef = "$setup_views/genet_setup.lef"
gds = "build/setup/final.gds"
lib = { slow = "$setup_views/genet_setup_ss.lib", typical = "$setup_views/genet_setup_tt.lib", fast = "$setup_views/genet_setup_ff.lib" }

# ------------------------------------------------------------
# Memories inside the partitions
# ------------------------------------------------------------
[[macro]]
name = "fakeram_256x128"
model = ["rtl/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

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
# Resets
# ------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asserts asynchronously and releases through the two-flop synchronizer u_core_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_fabric_n"]
to = ["u_fabric_reset_sync.*"]
modes = ["func"]
reason = "asserts asynchronously and releases through the two-flop synchronizer u_fabric_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_fabric_n"]
to = ["u_ahb_slave.*"]
modes = ["func"]
reason = "HRESETn, which AHB-Lite releases synchronously to HCLK, clears the address-phase registers directly; the constraints time its recovery and removal there against clk_fabric, and the data phase waits with ahb_hreadyout low until the register file leaves its synchronized reset"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fabric_n"]
modes = ["shift"]
reason = "both resets are held inactive while the chains shift"

# ------------------------------------------------------------
# Handshakes between clk_fabric and clk_core
# ------------------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from = ["u_control_crossing.request", "u_snapshot_crossing.request", "u_control_crossing.flush", "u_snapshot_crossing.flush"]
reason = "request and flush levels of the control and snapshot handshakes, clk_fabric to clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_control_crossing.acknowledge", "u_snapshot_crossing.acknowledge", "u_control_crossing.flush_acknowledge", "u_snapshot_crossing.flush_acknowledge", "u_control_crossing.config_needed", "u_reset_pipe_core.rst_out_n"]
reason = "acknowledge and flush-acknowledge levels, the config-needed level and the core's reset state, clk_core to clk_fabric"

[[crossing]]
scheme = "qualified"
from = ["u_control_crossing.hold_*", "u_snapshot_crossing.snapshot*"]
reason = "hold registers load only while no transfer is in flight, and the far side reads them only after its request or acknowledge synchronizer"

# ------------------------------------------------------------
# Unread inputs
# ------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "a transfer starts on HTRANS[1] alone, so the slave takes SEQ beats like NONSEQ ones"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[6]", "ahb_hwdata[7]", "ahb_hwdata[8]", "ahb_hwdata[9]", "ahb_hwdata[10]",
         "ahb_hwdata[11]", "ahb_hwdata[12]", "ahb_hwdata[13]", "ahb_hwdata[14]", "ahb_hwdata[15]",
         "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]",
         "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a field in bits 6 to 15 or 22 to 31, so writes ignore them"
