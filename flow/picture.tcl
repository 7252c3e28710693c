# ============================================================
# picture.tcl  Layout picture of a saved DEF
# ============================================================

source [file dirname [info script]]/settings_common.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach master $macro_masters {
  read_lef $platform_dir/lef/$master.lef
}
foreach lef [split [string trim $::env(EXTRA_LEFS)]] {
  if {$lef ne ""} {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Spare clusters, outlined by obstructions on M9 that only the picture sees
set block [ord::get_db_block]
set marker_layer [[ord::get_db_tech] findLayer M9]
set boxes {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_([0-9]+)_} [$inst getName] -> cluster]} {
    set box [$inst getBBox]
    if {[dict exists $boxes $cluster]} {
      lassign [dict get $boxes $cluster] x0 y0 x1 y1
      dict set boxes $cluster [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
        [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    } else {
      dict set boxes $cluster [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set margin [$block getDbUnitsPerMicron]
dict for {cluster box} $boxes {
  lassign $box x0 y0 x1 y1
  odb::dbObstruction_create $block $marker_layer [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
    [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

# At most 0.1 um a pixel, so rows stay visible; supply nets hidden
set die   [$block getDieArea]
set span  [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
set resolution [expr {min(0.1, $span / 2000.0)}]
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
