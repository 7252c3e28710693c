# ============================================================
# floorplan_top.tcl  Floorplan of the top with partition abstracts
# ============================================================

source [file dirname [info script]]/settings_common.tcl
source [file dirname [info script]]/settings_top.tcl
set build_dir $::env(BUILD_DIR)

# ------------------------------------------------------------
# Netlist
# ------------------------------------------------------------
read_kit_lefs [split [string trim $::env(BLOCK_LEFS)]]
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
# Partition row
# ------------------------------------------------------------
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc on_grid {x} {
  global partition_grid
  return [expr {round($x / $partition_grid) * $partition_grid}]
}

# Each partition meets the north margin, and each slice follows the
# partition to its west across one channel
# The slices go in the order of their names. A sort of the cell objects
# themselves follows their places in memory, which a new netlist changes:
# the first netlist at 1.0 ns put u_slice0 at the east end.
proc partition_names {master} {
  lmap cell [get_cells -filter "ref_name == $master"] {get_full_name $cell}
}
set setup_partition [partition_names genet_setup]
set partitions [concat $setup_partition [lsort -dictionary [partition_names genet_slice]]]
set east [expr {$setup_x - $partition_channel}]
foreach partition $partitions {
  set master [[$block findInst $partition] getMaster]
  set x [on_grid [expr {$east + $partition_channel}]]
  set y [expr {$partition_top - [$master getHeight] / double($dbu)}]
  place_macro -macro_name $partition -exact -location [list $x $y] -orientation R0
  set east [expr {$x + [$master getWidth] / double($dbu)}]
}
if {$east > $die_width - $partition_halo} {
  error "floorplan: the partitions end at x [format %.3f $east], inside the east halo"
}

set halo [expr {round($partition_halo * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
  }
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
# Each triangle pin stands straight above the setup pin on its net
set layer [[ord::get_db_tech] findLayer $pin_layer_vertical]
set setup_inst [$block findInst $setup_partition]
foreach port [get_ports $triangle_ports] {
  set name [get_full_name $port]
  set net  [[$block findBTerm $name] getNet]
  set x {}
  foreach term [$net getITerms] {
    if {[$term getInst] eq $setup_inst} {
      set box [$term getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {$x eq {}} {
    error "floorplan: $name does not reach setup"
  }
  place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
}

foreach {patterns region} $pin_groups {
  set_io_pin_constraint -group -order -pin_names [port_names $patterns] -region $region
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# ------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------
source [file dirname [info script]]/scan_replace.tcl

# ------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------
source [file dirname [info script]]/regions.tcl
set members [units_by_neighbours $region_units $region_passes $region_fanout]
foreach {name patterns} $region_units {
  set cells [dict get $members $name]
  if {[llength $cells] == 0} {
    puts "Region $name: no cells, left out"
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  lassign [set ${name}_box] llx lly urx ury
  odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
    [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Region %-12s %6d cells %8.1f um2" $name [llength $cells] [cell_area $cells]]
}

# ------------------------------------------------------------
# North margin east of setup
# ------------------------------------------------------------
# Only the triangle ports' buffers need the north margin, above setup.
# East of it the rows served no unit, and repair strung buffers of long
# strip nets there, beyond the reach of the spare clusters. A placement
# blockage keeps such buffers in the strip.
set setup_box [$setup_inst getBBox]
set die [$block getDieArea]
set margin_blockage [odb::dbBlockage_create $block [expr {[$setup_box xMax] + $halo}] \
  [expr {round($partition_top * $dbu)}] [$die xMax] [$die yMax]]

# ------------------------------------------------------------
# Taps
# ------------------------------------------------------------
# The halo covers the channels, so the top's rows lie in the west column,
# the south strip and the north margin only.
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# The blocked margin takes no cell, so its taps go
set blocked [$margin_blockage getBBox]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $tap_master && [$box yMin] >= [$blocked yMin] && [$box xMin] >= [$blocked xMin]} {
    odb::dbInst_destroy $inst
  }
}

# ------------------------------------------------------------
# Power grid
# ------------------------------------------------------------
source [file dirname [info script]]/pdn_top.tcl

write_db  $build_dir/1_floorplan.odb
write_def $build_dir/1_floorplan.def
