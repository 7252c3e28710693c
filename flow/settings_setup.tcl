# ============================================================
# settings_setup.tcl  Floorplan settings of the setup partition
# ============================================================

set design_name   genet_setup
set die_width     63.072
set die_height    109.296
set top_layer     M6

# ------------------------------------------------------------
# Input queue macros
# ------------------------------------------------------------
# Three register files along the north edge, pins east, each facing a
# channel of its own that takes the triangle bits from the pins above.
set macro_top_margin 0.528
set macro_first_x    0.540
set macro_pitch      19.0
set macro_orient     MY

# ------------------------------------------------------------
# Memory straps
# ------------------------------------------------------------
# Three M5 pairs over each register file at half the core pitch, the
# middle one astride the middle of its M4 bars. The offset runs from the
# macro's edge to the centre of the first strap, which is VSS.
set memory_strap_pitch  2.700
set memory_strap_offset 1.384

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
# Triangle pins run along the north edge above the queue, and all other
# pins face the south strip. The record pins take both halves of the edge,
# on either side of the clock pin at the middle.
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set clock_port           clk_core
set pin_distance         2
set pin_groups {
  {tri_*}                                        top:2-56
  {rst_n scan_* cfg_* evt_*}                     bottom:1-8
  {rec_data[0:181]}                              bottom:9-31
  {rec_data[182:364] rec_valid rec_ready}        bottom:32-62
}

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
set scan_chain_ports      {0 1}

# ------------------------------------------------------------
# Placement
# ------------------------------------------------------------
# Fan-out repair buffered 240 nets at the common limit of 24, 1.2% of the
# partition's area, where slew, load and timing repair need fewer
set max_fanout 48

# ------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------
set utilization_target    0.54
set utilization_tolerance 0.01

# Placement reads 2.3 points under the routed level, which adds the
# tree, the hold buffers and late repair, so a placed run is held to
# 3 points under the target, within 1.5
set utilization_place_offset    0.03
set utilization_place_tolerance 0.015

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------
# Denser where late changes are likeliest
set spare_dense_units {}

# A reach of 20 um gave 19 clusters, 1.16% of the routed level's cells
set spare_reach 18.0

# ------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------
# The kit's delay cells, for hold repair only (see settings_backend.tcl)
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
