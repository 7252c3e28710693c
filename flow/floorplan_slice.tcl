# ============================================================
# floorplan_slice.tcl  Floorplan of the slice partition
# ============================================================

source [file dirname [info script]]/settings_common.tcl
source [file dirname [info script]]/settings_slice.tcl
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
# Macro band
# ------------------------------------------------------------
set block [ord::get_db_block]
proc find_macro {master pattern} {
  set found [get_cells -filter "ref_name == $master" $pattern]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] $master macros match $pattern"
  }
  return [get_full_name $found]
}

set depth_width  16.72
set depth_height 84.0
set score_height 42.0
set macro_top    [expr {$die_height - $macro_top_margin}]
set macro_bottom [expr {$macro_top - $depth_height}]

set x_a        $edge_gap
set x_b        [expr {$x_a + $depth_width + $channel_width}]
set x_score    [expr {$x_b + $depth_width + $central_width}]
set x_c        [expr {$x_score + $depth_width + $stack_gap}]
set x_d        [expr {$x_c + $depth_width + $channel_width}]

foreach {pattern orient} $depth_macros x [list $x_a $x_b $x_c $x_d] {
  place_macro -macro_name [find_macro fakeram_256x128 $pattern] -location [list $x $macro_bottom] -orientation $orient
}
# Two rows between the score macros, whose pins would otherwise meet at
# the abutment and break M4 spacing
set score_gap 0.540
set y [expr {$macro_top + $score_gap}]
foreach {pattern orient} $score_macros {
  set y [expr {$y - $score_height - $score_gap}]
  place_macro -macro_name [find_macro fakeram_256x64 $pattern] -location [list $x_score $y] -orientation $orient
}

set dbu [$block getDbUnitsPerMicron]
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
# Pins of a group stand at the minimum distance, so the record pins are
# spread wider than that to keep the band's rows under them routable
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -min_distance $pin_distance -min_distance_in_tracks

# ------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------
# Flops are swapped before the regions are sized, since the scan twins are larger
source [file dirname [info script]]/scan_replace.tcl

# ------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------
source [file dirname [info script]]/regions.tcl

# Each region fills its channel from the north edge down, at region_fill of
# its rows, beside the macros' write data and address pins. The rows below
# are left to the free units and to repair.
set y_low      [expr {$macro_bottom - $macro_halo}]
set channel1_x [list [expr {$x_a + $depth_width + $macro_halo}] [expr {$x_b - $macro_halo}]]
set channel2_x [list [expr {$x_c + $depth_width + $macro_halo}] [expr {$x_d - $macro_halo}]]
set members    [units_by_neighbours $region_units $region_passes $region_fanout]

set region_boxes [dict create]
foreach {name columns} [list channel1 $channel1_x channel2 $channel2_x] {
  lassign $columns left right
  set height [expr {[cell_area [dict get $members $name]] / $region_fill / ($right - $left)}]
  if {$macro_top - $height < $y_low} {
    error "floorplan: $name units need [format %.1f $height] um of the channel"
  }
  dict set region_boxes $name [list [list $left [expr {$macro_top - $height}] $right $macro_top]]
}

foreach {name patterns} $region_units {
  set cells [dict get $members $name]
  if {[llength $cells] == 0} {
    puts "Region $name: no cells, left out"
    continue
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set boxes {}
  foreach box [dict get $region_boxes $name] {
    lassign $box llx lly urx ury
    set llx [expr {round($llx / $site_width) * $site_width}]
    set urx [expr {round($urx / $site_width) * $site_width}]
    set lly [expr {round($lly / $row_height) * $row_height}]
    set ury [expr {round($ury / $row_height) * $row_height}]
    odb::dbBox_create $region [expr {round($llx * $dbu)}] [expr {round($lly * $dbu)}] \
      [expr {round($urx * $dbu)}] [expr {round($ury * $dbu)}]
    lappend boxes [format "{%.3f %.3f %.3f %.3f}" $llx $lly $urx $ury]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst $cells {
    $group addInst $inst
  }
  puts [format "Region %-9s %6d cells %8.1f um2  boxes %s" $name [llength $cells] [cell_area $cells] [join $boxes]]
}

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
