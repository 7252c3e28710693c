# ============================================================
# finish.tcl  Fillers, final database and parasitics of a level
# ============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings_common.tcl
source $flow_dir/settings_$::env(LEVEL).tcl
source $flow_dir/settings_backend.tcl
set build_dir $::env(BUILD_DIR)
set views_dir $build_dir/views
file mkdir $views_dir

# ------------------------------------------------------------
# Routed level
# ------------------------------------------------------------
read_repair_corners
read_db $build_dir/4_route.odb
read_built_constraints
set_propagated_clock [all_clocks]

# ------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------
if {$slvt_recovery_margin ne ""} {
  foreach corner [dict keys $repair_corners] {
    read_spef -corner $corner $build_dir/4_route.spef
  }
  puts "threshold recovery: [recover_slvt $slvt_recovery_margin] SLVT cells took LVT"
}

# Cells and area without fillers
with_output_to_variable cells {report_cell_usage}
with_output_to_variable area {report_design_area}
set usage [open $build_dir/5_final_cells.rpt w]
puts $usage "$area\n$cells"
close $usage

# ------------------------------------------------------------
# Fillers
# ------------------------------------------------------------
filler_placement $filler_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------
# Final database
# ------------------------------------------------------------
# Written before extraction, which drops the router's patches
write_db  $build_dir/5_final.odb
write_def $build_dir/final.def
write_verilog -remove_cells $filler_cells $build_dir/final.v

# ------------------------------------------------------------
# Parasitics and final timing
# ------------------------------------------------------------
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/$design_name.spef
read_spef $views_dir/$design_name.spef
report_stage $build_dir/5_final.rpt
report_memory_clocks $build_dir/5_final_memories.rpt
