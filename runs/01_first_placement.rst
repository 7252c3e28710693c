======================================
Run 01: First placement of every level
======================================

The first synthesized netlists were placed on the plan's outlines at
record queue depth 4 (working tree of commit d3922cd with the first flow
scripts). Every level met placed timing at SS, but the floorplan check
failed utilization on both partitions, in opposite directions, and the
slice's global-route estimate overflowed.

The figures are listed below.

=======  ================  ====================  ===============  ======================
Level    Placed cells      Utilization (plan)    WNS at SS (ps)   Overflowing gcell edges
=======  ================  ====================  ===============  ======================
slice    13,381 + taps     39.7% (target 52%)    +36.2            765, peak 113%
setup    17,947 + taps     59.7% (target 54%)    +59.8            2
top      10,546 + taps     12.6% of own rows     +4.0             255
=======  ================  ====================  ===============  ======================

Cause. The slice synthesized to about half the planned 22,000 cells, so
the planned 136 x 102 um outline held too few cells for its rows.
Setup's cells were larger than the plan's 0.14 um2 a cell. The slice's
overflow sat on M6 over the macro band: about 860 nets, mostly the four
slots' corner bits between the channels and the occluder test in the
central column, crossed macro columns that block M1 to M4.

Fix. The record queue depth was raised to 6 (run 02), and both outlines
were derived again from the placed area.
