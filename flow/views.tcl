# ============================================================
# views.tcl  Hand-off views of a finished level
# ============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings_common.tcl
source $flow_dir/settings_$::env(LEVEL).tcl
source $flow_dir/settings_backend.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
set corner    $::env(CORNER)

# ------------------------------------------------------------
# Finished level at one corner
# ------------------------------------------------------------
# One corner a session: with several loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
read_kit_libraries [string toupper $corner] [block_libraries $corner]
read_db $build_dir/5_final.odb

# The view leaves out the driving cells, which it would count into every
# arc from the clock port.
set constraints [open $::env(SDC_FILE)]
set kept {}
foreach line [split [read $constraints] "\n"] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    lappend kept $line
  }
}
close $constraints
set view_input $build_dir/views_$corner.sdc
set constraints [open $view_input w]
puts $constraints [join $kept "\n"]
close $constraints

set ::clock_tree_built 1
read_sdc $view_input
set_propagated_clock [all_clocks]
read_spef $views_dir/$design_name.spef

# ------------------------------------------------------------
# Views
# ------------------------------------------------------------
write_timing_model -library_name ${design_name}_$corner $views_dir/${design_name}_$corner.lib

# ------------------------------------------------------------
# Register clock arrival
# ------------------------------------------------------------
# The model's max_clock_tree_path is the latest register. The level
# above balances its own registers to the mean, so the view carries the
# latest and mean arrival of the flip-flops, ICGs and macros left out.
set arrivals {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master] || $master in $macro_masters} {
    continue
  }
  set arrival [clock_arrival $pin max]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
if {![llength $arrivals]} {
  error "no register clock arrival in $design_name at $corner"
}
set handle [open $views_dir/${design_name}_$corner.arrival w]
puts $handle "# Clock arrival at the flip-flops of $design_name, late, $corner, ps; written by flow/views.tcl"
puts $handle [format "registers %d" [llength $arrivals]]
puts $handle [format "latest    %.2f" [tcl::mathfunc::max {*}$arrivals]]
puts $handle [format "mean      %.2f" [mean $arrivals]]
close $handle
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
  write_verilog -remove_cells $filler_cells $views_dir/$design_name.v
  write_sdc $views_dir/$design_name.sdc
}
