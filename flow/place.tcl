# ============================================================
# place.tcl  Placement, scan stitching and repair of a level
# ============================================================

set flow_dir [file dirname [info script]]
source $flow_dir/settings_common.tcl
source $flow_dir/settings_$::env(LEVEL).tcl
set build_dir $::env(BUILD_DIR)

# ------------------------------------------------------------
# Floorplan and timing
# ------------------------------------------------------------
read_db $build_dir/1_floorplan.odb
read_kit_libraries SS [split [string trim $::env(BLOCK_LIBS)]]
read_sdc $::env(SDC_FILE)
set_wire_values
set_dont_use $dont_use_cells
set_max_fanout $max_fanout [current_design]
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# ------------------------------------------------------------
# Global placement
# ------------------------------------------------------------
global_placement -timing_driven -routability_driven -density $place_density -skip_io

# ------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------
source $flow_dir/scan_stitch.tcl

# ------------------------------------------------------------
# Repair and detailed placement
# ------------------------------------------------------------
estimate_parasitics -placement
repair_design
detailed_placement

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------
# The cover is taken on legal places, since detailed placement moves the
# cells of each unit region into it. Legalized spares stay where they are
# from here on.
if {$spare_stage eq "place"} {
  source $flow_dir/spares.tcl
  detailed_placement
  fix_spares
}

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------
# Reports
# ------------------------------------------------------------
estimate_parasitics -placement
set report $build_dir/2_place.rpt
report_worst_slack -max > $report
report_tns >> $report
report_design_area >> $report
report_cell_usage >> $report
report_checks -path_delay max -sort_by_slack -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_worst_slack -max

write_db  $build_dir/2_place.odb
write_def $build_dir/2_place.def
write_verilog $build_dir/2_place.v

# ------------------------------------------------------------
# Congestion estimate
# ------------------------------------------------------------
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -allow_congestion -verbose -congestion_report_file $build_dir/2_place_congestion.rpt
