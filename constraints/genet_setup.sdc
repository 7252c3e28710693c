# ============================================================
# genet_setup.sdc  Setup partition constraints, func and shift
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
# clk_core
# ------------------------------------------------------------
set core_period [dict get {func 1000 shift 10000} $mode]

create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# ------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register file macros have only a typical view, so they carry 10% in place of 5%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ------------------------------------------------------------
# Test mode
# ------------------------------------------------------------
# scan_en selects the mode: 0 in func, 1 in shift
set_case_analysis [dict get {func 0 shift 1} $mode] [get_ports scan_en]

# ------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk_core]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5 [all_outputs]

# ------------------------------------------------------------
# Triangle link
# ------------------------------------------------------------
# The top's tri_ pins lie directly above these ports, so their budget is the
# specification's 50 ps, 500 ps in and 500 ps out, with the top's own part
# added: 20 ps for its port buffer and short wire out, and 75 ps in, where
# the top's input buffer and hold buffer took 74 ps at SS at 1.0 ns.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

set_input_delay  {*}$core -min 50  [get_ports {tri_valid tri_data*}]
set_input_delay  {*}$core -max 575 [get_ports {tri_valid tri_data*}]
set_output_delay {*}$core -min 0   [get_ports tri_ready]
set_output_delay {*}$core -max 520 [get_ports tri_ready]

# ------------------------------------------------------------
# Ports facing the south strip
# ------------------------------------------------------------
# Each of these ports meets a register of the top's south strip over at most
# 320 um of repeated M4 or M6. The top keeps 400 ps of the 1000 ps cycle for
# that register's clock to output (about 90 ps at SS), the repeated wire
# (about 200 ps) and its setup time, with the rest as margin. The earliest
# arrival is a strip register's clock to output at FF, at least 30 ps.
set strip_inputs  [get_ports {rst_n cfg_* rec_ready}]
set strip_outputs [get_ports {rec_valid rec_data* evt_*}]

set_input_delay  {*}$core -min 30  $strip_inputs
set_input_delay  {*}$core -max 400 $strip_inputs
set_output_delay {*}$core -min 0   $strip_outputs
set_output_delay {*}$core -max 400 $strip_outputs

# ------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------
# The scan ports run to the top's west edge. In shift their late budgets are
# the top's 4000 ps plus 300 ps for its repeated wire of up to 650 um, and
# the early one is the top's 200 ps. In func the chains carry nothing, but
# the scan inputs of the kit's scan flops keep their checks, so the ports
# get the strip's budgets and no chain head is left untimed.
if {$mode eq "shift"} {
  set_input_delay  {*}$core -min 200  [get_ports {scan_en scan_in*}]
  set_input_delay  {*}$core -max 4300 [get_ports {scan_en scan_in*}]
  set_output_delay {*}$core -min 0    [get_ports scan_out*]
  set_output_delay {*}$core -max 4300 [get_ports scan_out*]
} else {
  set_input_delay  {*}$core -min 30  [get_ports {scan_en scan_in*}]
  set_input_delay  {*}$core -max 400 [get_ports {scan_en scan_in*}]
  set_output_delay {*}$core -min 0   [get_ports scan_out*]
  set_output_delay {*}$core -max 400 [get_ports scan_out*]
}
