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

# At most 0.1 um a pixel, so rows stay visible; supply nets hidden
set block [ord::get_db_block]
set die   [$block getDieArea]
set span  [expr {max([$die dx], [$die dy]) / double([$block getDbUnitsPerMicron])}]
set resolution [expr {min(0.1, $span / 2000.0)}]
if {[info exists ::env(PICTURE_RESOLUTION)]} {
  set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
