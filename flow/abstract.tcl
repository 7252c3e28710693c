# ============================================================
# abstract.tcl  LEF and timing view of a placed level
# ============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings_common.tcl
source $flow_dir/settings_$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)
set corner    $::env(CORNER)

# ------------------------------------------------------------
# Placed level at one corner
# ------------------------------------------------------------
# One corner a session: with several loaded, a view takes the slow
# clock-to-output at the fast corner and hides hold misses at the top.
read_db $build_dir/2_place.odb
set block_libs {}
foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
  lappend block_libs [regsub {_ss\.lib$} $lib "_$corner.lib"]
}
read_kit_libraries [string toupper $corner] $block_libs

# Driving cells are left out, since the view would count the clock
# port's driver into every arc.
set constraints [open $::env(SDC_FILE)]
set text [read $constraints]
close $constraints
set kept {}
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    lappend kept $line
  }
}
set view_sdc $build_dir/abstract_$corner.sdc
set constraints [open $view_sdc w]
puts $constraints [join $kept "\n"]
close $constraints
read_sdc $view_sdc

set_wire_values
estimate_parasitics -placement

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------
write_timing_model -library_name ${design_name}_$corner $build_dir/${design_name}_$corner.lib
if {$::env(WRITE_LEF)} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$design_name.lef
}
