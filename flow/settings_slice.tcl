# ============================================================
# settings_slice.tcl  Floorplan settings of the slice partition
# ============================================================

set design_name   genet_slice
set die_width     134.352
set die_height    97.44
set top_layer     M6

# ------------------------------------------------------------
# Macro band
# ------------------------------------------------------------
# Columns from west to east: pair A and B around channel 1, the central
# logic column, the score stack, pair C and D around channel 2.
set macro_top_margin 0.528
set edge_gap         0.540
set channel_width    15.0
set central_width    19.12
set stack_gap        0.540

# Depth macros A to D from west to east, found by instance name. A and B
# hold slots 0 and 1 of banks 0 and 1, C and D slots 2 and 3. A and C face
# east, B and D west, so every pin edge faces a channel.
set depth_macros {
  *depth_a_bank0*  MY
  *depth_a_bank1*  R0
  *depth_c_bank0*  MY
  *depth_c_bank1*  R0
}

# Score macros stacked from the north, pins facing the central column
set score_macros {
  *score_bank0*    R0
  *score_bank1*    R0
}

# ------------------------------------------------------------
# Unit regions
# ------------------------------------------------------------
# Each slot's datapath stands in the channel of its macros: the read set,
# the WB set and the retired set registers of its corner bits, with the
# gates that join them. Slots 0 and 1 hold bits 0 to 127 of the set, slots
# 2 and 3 bits 128 to 255. Every other unit stays free: the band's units
# spread from the band up the channels and the central column, and the
# occluder test's decisions and the score path gather by the score macros.
set region_fill      0.45
set region_passes    4
set region_fanout    8
set region_units {
  channel1 {u_read_stage.ts_set[0:127] u_occluder_test.wb_set[0:127] u_write_back.retired_set[0:127]}
  channel2 {u_read_stage.ts_set[128:255] u_occluder_test.wb_set[128:255] u_write_back.retired_set[128:255]}
}

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
# Every port faces the south strip, the clock pin at the middle of the
# edge. The record pins take both halves of the edge, on either side of
# it, with results and events at the east end and scan at the west end.
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set clock_port           clk_core
set pin_distance         5
set pin_groups {
  {rst_n slice_index* scan_*}                  bottom:4-14
  {rec_data[0:181]}                            bottom:16-66
  {rec_data[182:364] rec_valid rec_credit}     bottom:69-119
  {res_* evt_*}                                bottom:121-131
}

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
set scan_chain_ports      {0 1}

# ------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------
set utilization_target    0.52
set utilization_tolerance 0.01

# Placement reads 2.7 points under the routed level, which adds the
# tree, the hold buffers and late repair, so a placed run is held to
# 3 points under the target, within 1.5
set utilization_place_offset    0.03
set utilization_place_tolerance 0.015

set region_density_limit  0.60

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------
# Denser where late changes are likeliest
set spare_dense_units {u_occluder_test.wb_culled* u_occluder_test.wb_push* u_occluder_test.wb_replace* u_occluder_test.wb_ranks* u_read_stage.ts_cull_ok* u_read_stage.ts_*_flag*}

# ------------------------------------------------------------
# Hold repair
# ------------------------------------------------------------
# The kit's delay cells, for hold repair only (see settings_backend.tcl)
set hold_delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
