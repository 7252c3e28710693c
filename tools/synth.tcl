# ============================================================
# synth.tcl  Synthesis of one level with gatesyn
# ============================================================
# Words: top, out, sdc, files, blackboxes, resets, libs, dont_use, threads, slvt_share
array set option $argv

# ------------------------------------------------------------
# Libraries
# ------------------------------------------------------------
set_thread_count $option(threads)
read_liberty $option(libs)
set_dont_use $option(dont_use)

# ------------------------------------------------------------
# Sources and register rules
# ------------------------------------------------------------
set blackbox_options {}
foreach module $option(blackboxes) {
  lappend blackbox_options -blackbox $module
}
read_rtl -top $option(top) {*}$blackbox_options {*}$option(files)

# Registers keep their names and values, so checks can pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $option(resets)

# ------------------------------------------------------------
# Constraints
# ------------------------------------------------------------
read_sdc -read_dir /opt/signoff $option(sdc)

# Synthesis aims 5% past the sign-off derate, as room for what layout loses
set_timing_derate -late 1.10 -cell_delay

# ------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------
file delete -force $option(out)/stages
synthesize -effort high -stages $option(out)/stages

# ------------------------------------------------------------
# SLVT share
# ------------------------------------------------------------
# Leakage at SS grows steeply with SLVT, so each level keeps it to a share
set total 0
set slvt 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![string match *_ASAP7_75t_* $name]} continue
  incr total
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set share [expr {$total ? double($slvt) / $total : 0.0}]
puts [format "SLVT share %d of %d cells, %.1f%%" $slvt $total [expr {100.0 * $share}]]
if {$share > $option(slvt_share)} {
  error [format "SLVT share %.1f%% is over %.0f%%" [expr {100.0 * $share}] [expr {100.0 * $option(slvt_share)}]]
}

# ------------------------------------------------------------
# Reports and netlist
# ------------------------------------------------------------
report_results
report_cell_usage > $option(out)/cells.txt
report_estimate > $option(out)/estimate.txt
report_checks -path_count 20 > $option(out)/paths.txt
write_netlist $option(out)/synth.v
