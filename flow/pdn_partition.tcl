# ============================================================
# pdn_partition.tcl  Power grid of a partition, pins on M6
# ============================================================

# ------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------
# Rails and straps
# ------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
  -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
  -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ------------------------------------------------------------
# Memories
# ------------------------------------------------------------
# The M5 straps cross the memories' M4 supply bars and join them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $macro_masters \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid memories -layers {M4 M5}

# A level that sets memory_strap_offset gives the memories M5 straps of
# their own, so that a pair can stand over the middle of the M4 bars, where
# the drop analysis feeds them. The core's M5 straps then stop at the halo.
if {[info exists memory_strap_offset]} {
  add_pdn_stripe -grid memories -layer M5 -width $m5_strap_width -spacing $m5_strap_spacing \
    -pitch $memory_strap_pitch -offset $memory_strap_offset
  add_pdn_connect -grid memories -layers {M5 M6}
}

pdngen
