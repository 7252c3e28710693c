# ============================================================
# settings_top.tcl  Floorplan settings of the top level
# ============================================================

set design_name   genet_bin
set die_width     650.0
set die_height    130.0
set top_layer     M7

# ------------------------------------------------------------
# Partition row
# ------------------------------------------------------------
# West column 12 um, then setup and slices 0 to 3 with 8.208 um channels,
# each partition 8 um under the north edge, so the south strip is 12.7 um
# high under setup and 24.6 um under the slices. The strip under setup and
# the north margin carry the west column's nets east: with setup 4 um
# higher, global route failed at the column's east edge. x origins go on a
# 0.432 um grid, where the M3, M5 and site pitches meet, so the partitions'
# pins land on the top's tracks. The widths and the channel are multiples
# of the same grid.
set partition_grid    0.432
set partition_top     122.0
set setup_x           12.0
set partition_channel 8.208
set partition_halo    4.0
set partition_masters {genet_setup genet_slice}

# ------------------------------------------------------------
# Power grid
# ------------------------------------------------------------
# The drop analysis feeds a partition at the middle of each of its M6
# supply pins. A pitch of 11.88 um divides the partition pitch (142.56 um)
# and the span from setup's middle to slice 0's (106.92 um), so one VSS and
# VDD pair of M7 straps stands astride the middle of every partition.
set m7_strap_pitch  11.880
set m7_strap_offset 7.052

# ------------------------------------------------------------
# Units of the top
# ------------------------------------------------------------
# The fabric domain, the crossings and the reset synchronizers stay in the
# west column, beside their pins and clear of the partitions' halo
set region_units {
  west_column {*u_ahb_slave.* *u_regfile.* *u_control_crossing.* *u_snapshot_crossing.* *_reset_sync.*}
}
set west_column_box {0 0 8.0 126.0}
set region_passes   4
set region_fanout   8

# ------------------------------------------------------------
# Pins
# ------------------------------------------------------------
# Triangle pins stand on the north edge over setup's own; bin pins on
# the south edge in the east third; the rest on the west edge, with the
# clocks and resets where the strip begins.
set pin_layer_vertical   M5
set pin_layer_horizontal M4
set triangle_ports       {tri_*}
set pin_groups {
  {bin_*}                                      bottom:450-630
  {clk_core rst_core_n}                        left:4-20
  {clk_fabric rst_fabric_n ahb_* scan_*}       left:28-126
}

# ------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------
# The trunk runs up to 570 um along the strip to the last slice, in
# stages of about 100 um. The tree builder sized some of them BUFx8 and
# added a stage, which made every sink 80 ps later; the trunk is kept to
# the strongest buffer.
set clock_trunk_buffer BUFx12_ASAP7_75t_L

# Once routed, leaves and partition pins more than the clock's tolerance
# (ps) before its latest get buffers ahead of their loads, and a step that
# passes the latest by more than the overshoot is taken back. clk_fabric's
# own tree put its read-gated branch 20 ps after the rest in the first
# netlist at 1.0 ns, against a skew limit of 10 ps, and a step of its
# leaves takes about 20 ps.
set clock_balance_tolerance {clk_core {12 6} clk_fabric {4 4}}

# Once routed, clock gates and partition pins whose registers all come
# more than the tolerance after the latest partition's registers hang
# from an earlier tree net within this reach (um), in two rounds, each
# routed and extracted before the next. Further rounds moved the same
# gates back and forth.
set clock_retap_reach  80
set clock_retap_rounds 2

# Global routes read the strip's record bus about 280 ps worse than its
# extraction, so the repair there cannot be trusted to leave margin; the
# repair on extracted wires aims this far past the clock instead
set extracted_setup_margin 60

# ------------------------------------------------------------
# Threshold recovery
# ------------------------------------------------------------
# Slew repair along the strip takes SLVT buffers (3,375 of the top's 4,204
# SLVT cells in release 1.2), though the strip's paths have slack. Once
# routed, SLVT cells whose paths keep this setup slack at SS take LVT.
set slvt_recovery_margin 40

# ------------------------------------------------------------
# Scan
# ------------------------------------------------------------
# Chains 0 to 9 belong to the partitions; the top's own flops form one
# chain on each clock. Reset synchronizers are not scanned.
set scan_chain_clocks         {clk_core 10 clk_fabric 11}
set scan_exclude              {*_reset_sync.*}
set synchronizer_first_stages {*_sync.meta*}

# ------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------
set utilization_target    {}
set utilization_tolerance 0.04

# ------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------
# Denser where late changes are likeliest
set spare_dense_units {}
set spare_clocks      {clk_core clk_fabric}

# The strip is 650 um long and up to 30 um high, so a reach of 25 um takes
# nearly 40 clusters: the top's clusters are lean, and other gates are made
# of these where the strip's slack allows. With the top's hold buffers
# halved in release 2.1, XOR and AO22 spares left the share at 2.2%.
set spare_mix {
  INVx1_ASAP7_75t_L    1
  NAND2x1_ASAP7_75t_L  1
  NOR2x1_ASAP7_75t_L   1
  AOI21x1_ASAP7_75t_L  1
  SDFHx1_ASAP7_75t_L   1
}
set spare_reach 20.0

# The top's port buffers, which the clock tree step puts along the die's
# edges, are covered too: the clusters follow them, ahead of the tree, so
# that the tree balances the spare flip-flops with the rest. Joined to the
# finished tree's leaves, they had come up to 19 ps after clk_fabric's
# other flip-flops.
set spare_stage cts

# Routing repair strings buffers on the bin port's nets beside its pins
# and along the south edge, after the clusters are placed, so the pins and
# the lowest row are reached again from the clusters' places. Within 20 um
# that took 51 clusters and the share to 2.15%; 22 um leaves the farthest
# cell at 21.3 um.
set spare_cover_pins   1
set spare_cover_bottom 1
set spare_pin_reach    22.0
