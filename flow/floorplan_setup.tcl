# ============================================================
# floorplan_setup.tcl  Floorplan of the setup partition
# ============================================================

source [file dirname [info script]]/settings_common.tcl
source [file dirname [info script]]/settings_setup.tcl
set build_dir $::env(BUILD_DIR)

# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------
read_kit_lefs
read_kit_libraries SS
read_verilog $::env(NETLIST)
link_design $design_name
read_sdc $::env(SDC_FILE)
set_dont_use $dont_use_cells

# ------------------------------------------------------------
# Outline and tracks
# ------------------------------------------------------------
initialize_floorplan -site $site_name \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y \
    [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl

# ------------------------------------------------------------
# Input queue
# ------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set queue_macros [lsort -dictionary [get_cells -filter "ref_name == fakeregfile_64x64"]]
set macro_top    [expr {$die_height - $macro_top_margin}]
set macro_bottom [expr {$macro_top - 28.0}]
set x $macro_first_x
foreach macro $queue_macros {
  place_macro -macro_name [get_full_name $macro] -location [list $x $macro_bottom] -orientation $macro_orient
  set x [expr {$x + $macro_pitch}]
}

set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
# The clock pin stands at the middle of the south edge, where the top's tree feeds it
place_pin -pin_name $clock_port -layer $pin_layer_vertical -location [list [expr {$die_width / 2}] 0] \
  -force_to_die_boundary

foreach {patterns region} $pin_groups {
  set_io_pin_constraint -group -order -pin_names [port_names $patterns] -region $region
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_distance -min_distance_in_tracks

# ------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------
source [file dirname [info script]]/scan_replace.tcl

# ------------------------------------------------------------
# Taps
# ------------------------------------------------------------
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------
# Power grid
# ------------------------------------------------------------
source [file dirname [info script]]/pdn_partition.tcl

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
