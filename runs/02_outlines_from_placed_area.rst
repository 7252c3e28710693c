=============================================
Run 02: Outlines derived from the placed area
=============================================

At record queue depth 6 the slice synthesized to 11,724 cells, 1,920
um2 of logic. Its outline was derived again from the placed area, and
the slot datapath was fenced into the channels next to its macros
(commit 9361eaa).

The steps that decided the floorplan are listed below.

==================================================  ======================  ==================
Change                                              Overflowing edges       WNS at SS (ps)
==================================================  ======================  ==================
Plan outline, depth 4 (run 01)                      765                     +36
Slot datapath fenced into each channel              344                     not recorded
Shared near and far registers left out of fences    12                      not recorded
Logic band cut from 39 to 34 rows                   6                       +38
Record pins split into two groups                   8                       +48
Central column fence removed                        0                       +48
Final outline 134.352 x 94.992 um                   0                       +37
==================================================  ======================  ==================

Setup was widened to 63.072 um from 2,916 um2 of cells at 54%. The top
stays 650 x 130 um, with the partitions' north edges at y = 126 um, a
31 um strip under the slices and 8.208 um channels.

The results are listed below. Zero overflow rests on one placement seed
for each level; the fullest gcells read 106% to 107% of what detailed
routing can fill.

=======  ====================  ===============  ======================
Level    Utilization (plan)    WNS at SS (ps)   Overflowing gcell edges
=======  ====================  ===============  ======================
slice    52.1%                 +37.2            0
setup    54.1%                 +47.0            0
top      n/a                   +64.0            0
=======  ====================  ===============  ======================
