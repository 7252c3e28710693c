# ============================================================
# genet_bin.sdc  Top-level constraints, func and shift
# ============================================================

# ------------------------------------------------------------
# Mode
# ------------------------------------------------------------
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}

# ------------------------------------------------------------
# Clocks
# ------------------------------------------------------------
set core_period   [dict get {func 1000 shift 10000} $mode]
set fabric_period [dict get {func 2500 shift 10000} $mode]

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]
set_clock_uncertainty -setup 35 [get_clocks {clk_core clk_fabric}]
set_clock_uncertainty -hold 8   [get_clocks {clk_core clk_fabric}]

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------
# Test mode
# ------------------------------------------------------------
# scan_en selects the mode: 0 in func, 1 in shift
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core clk_fabric}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5  [get_ports {tri_ready bin_valid bin_data* scan_out*}]
set_load 10 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

source /opt/signoff/sdc.tcl
set core   [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# ------------------------------------------------------------
# clk_core: triangle link
# ------------------------------------------------------------
set_input_delay  {*}$core -min 50  [get_ports {tri_valid tri_data*}]
set_input_delay  {*}$core -max 500 [get_ports {tri_valid tri_data*}]
set_output_delay {*}$core -min 0   [get_ports tri_ready]
set_output_delay {*}$core -max 500 [get_ports tri_ready]

# ------------------------------------------------------------
# clk_core: bin link
# ------------------------------------------------------------
set_input_delay  {*}$core -min 50  [get_ports bin_ready]
set_input_delay  {*}$core -max 445 [get_ports bin_ready]
set_output_delay {*}$core -min 0   [get_ports {bin_valid bin_data*}]
set_output_delay {*}$core -max 445 [get_ports {bin_valid bin_data*}]

# ------------------------------------------------------------
# clk_fabric: AHB-Lite slave
# ------------------------------------------------------------
set ahb_inputs [get_ports {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_haddr* ahb_hwdata* ahb_hready}]

set_input_delay  {*}$fabric -min 100  $ahb_inputs
set_input_delay  {*}$fabric -max 1100 $ahb_inputs
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_output_delay {*}$fabric -max 1100 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

# ------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------
# Chain 11 runs on clk_fabric, the other eleven on clk_core
set core_scan_inputs   [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10]}]
set core_scan_outputs  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]}]
set fabric_scan_input  [get_ports {scan_in[11]}]
set fabric_scan_output [get_ports {scan_out[11]}]

# In shift the chains run at 10 ns with the specification's scan budgets. In
# func they carry nothing, but the scan inputs of the kit's scan flops keep
# their checks, so no chain head may be left untimed. The far slices' chains
# cross up to 600 um of strip, about 400 ps of repeated wire, so the func
# budgets leave the cycle to the wire.
set scan_late [dict get {func 100 shift 4000} $mode]
set scan_early [dict get {func 0 shift 200} $mode]

set_input_delay  {*}$core   -min $scan_early $core_scan_inputs
set_input_delay  {*}$core   -max $scan_late  $core_scan_inputs
set_output_delay {*}$core   -min 0           $core_scan_outputs
set_output_delay {*}$core   -max $scan_late  $core_scan_outputs
set_input_delay  {*}$fabric -min $scan_early $fabric_scan_input
set_input_delay  {*}$fabric -max $scan_late  $fabric_scan_input
set_output_delay {*}$fabric -min 0           $fabric_scan_output
set_output_delay {*}$fabric -max $scan_late  $fabric_scan_output

# ------------------------------------------------------------
# Asynchronous inputs and crossings
# ------------------------------------------------------------
# clk_core and clk_fabric are asynchronous. Their handshakes cross through
# two-flop synchronizers and hold registers that stay still during a
# transfer, so each path between the clocks is bounded to 900 ps, under one
# clk_core cycle, in place of a setup check, and has no hold check.
set_max_delay -ignore_clock_latency 900 -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_max_delay -ignore_clock_latency 900 -from [get_clocks clk_fabric] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# ------------------------------------------------------------
# Resets
# ------------------------------------------------------------
# rst_fabric_n is HRESETn, which AHB-Lite releases synchronously to HCLK.
# It clears the slave's address-phase flops directly, so their recovery and
# removal are timed against clk_fabric within the AHB-Lite budget.
set_input_delay {*}$fabric -min 100  [get_ports rst_fabric_n]
set_input_delay {*}$fabric -max 1100 [get_ports rst_fabric_n]

set core_reset_sync   [get_pins {u_core_reset_sync.*/RESETN}]
set fabric_reset_sync [get_pins {u_fabric_reset_sync.*/RESETN}]

# rst_core_n reaches nothing but its two-flop synchronizer, so it is an
# asynchronous input, bounded like a crossing with no removal check.
set_max_delay -ignore_clock_latency 900 -from [get_ports rst_core_n] -to $core_reset_sync
# No removal check: the core synchronizer absorbs a release near the edge
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_sync

# rst_fabric_n also enters its own synchronizer, which takes a release in
# whatever cycle it comes, so removal is not checked there. Recovery stays
# timed by the input delay above, which is the tighter bound.
set_false_path -hold -from [get_ports rst_fabric_n] -to $fabric_reset_sync
