========================================
Run 14: Spare cells and a metal-only ECO
========================================

Run 14 is the development build of release 1.2 in a persistent build
folder, at four threads a run: every level rebuilt with its spare
clusters, the ECO revision made on the finished base slice in metal and
vias only, and ``make signoff`` without the release bars, followed by
``signoff run --record`` of each configuration. Its verdicts were PASS
at genet_slice, genet_setup, genet_slice_eco and (recorded) genet_bin
and genet_bin_eco, with every own check passing, and the first pass
failed only the record check, whose figures release 1.1 had set.

Cover on legal places
=====================

The first clusters were placed right after global placement. The slice
then had 666 cells over 25 um from every cluster, all in the upper
halves of the two macro channels::

    FAIL  spare distance  farthest cell u_write_back.retired_set\[252\]$_DFF_P_ at 42.1 um from cluster 9; 692 cells over 25 um

The channel datapath stands in exclusive regions, which global placement
does not hold, so the legalizer moved those cells into the channels
after the cover was taken, and it pushed clusters placed inside a region
out of it. The cover now runs on the legal places after the first
detailed placement, and a cluster inside a region joins the region's
group. The farthest cell is then 20.0 um from a cluster.

A separate 15 um cover of the TS loop's registers added five clusters
and took the slice to 23 clusters and 2.3% of its cells; the dense mix
now goes to the general clusters nearest those registers (22 clusters,
6 dense, 356 spares).

Spare flip-flops on no clock
============================

The first routed setup failed sign-off's structure check::

    fail undriven: 18 undriven nets and pins not listed under [[allow]] what = "undriven": spare_0_SDFHx1_0.CLK, ...

The insertion connected only pins of signal type SIGNAL, and a
flip-flop's CLK is of type CLOCK. It now takes both, and every spare
flip-flop is a sink of the tree.

The top's late cells
====================

Clusters placed at the top's global placement left 125 cells up to
122 um from every cluster: the bin port's output buffers, which the clock
tree step inserts at the south edge, clock buffers of the trunk, and
repair buffers of a long strip net that repair had strung along the
north margin above the slices. Three changes followed, each judged on
the routed top:

==========================================================  ===============  ==========
Change                                                      Cells over       Farthest
                                                            25 um
==========================================================  ===============  ==========
Clusters at global placement, 22 um reach                   125              121.9 um
After the port buffers, before the tree, 20 um              4                36.0 um
North margin east of setup blocked, 19 um                   5                28.1 um
Port pins covered as cells                                  2                31.2 um
After the tree, 20 um, pins covered                         0                24.4 um
==========================================================  ===============  ==========

The margin's rows above the slices served no unit. With them blocked
and their taps removed, the repair buffers stay in the strip.

Figures
=======

The figures of run 13 (release 1.1) and run 14 are listed below. Placed
cells are the sign-off's count, without taps and fill; the spare share
counts taps with the placed cells.

==========================================  =========================  ========================
Figure                                      Run 13                     Run 14
==========================================  =========================  ========================
Placed cells, slice / setup / top           17,952 / 21,227 / 15,706   18,220 / 21,355 / 17,258
Spares, slice / setup / top                 none                       356 / 252 / 328
Spare share, taps included (without)        -                          1.76 / 1.10 / 1.69%
                                                                       (1.95 / 1.18 / 1.90%)
Farthest cell from a cluster                -                          20.0 / 19.6 / 24.4 um
Utilization, slice / setup (rows)           52.3% / 57.3%              53.1% / 57.7% (52.3% /
                                                                       57.1% without spares)
Setup slack, slice / setup / top            +79.0 / +49.7 / +121.3 ps  +74.8 / +40.1 / +98.4 ps
Hold slack, slice / setup / top             +11.5 / +12.5 / +15.6 ps   +13.2 / +12.8 / +15.3 ps
Flat func, setup (SS) / hold (FF)           +40.8 / +12.5 ps           +32.7 / +12.9 ps
Flat shift, setup (SS) / hold (FF)          +466.0 / +16.5 ps          +582.8 / +17.1 ps
Flat clk_core flip-flops, SS                533.4 to 593.2, 59.9 ps    522.0 to 599.5, 77.5 ps
Flat clk_fabric flip-flops, skew            4.7 ps                     18.2 ps
IR drop, slice / setup / top                0.86 / 0.52 / 0.33%        0.64 / 0.52 / 0.33%
IR drop, worst sum                          1.19%                      0.97%
SLVT share, slice / setup / top             6.9 / 9.4 / 19.5%          7.1 / 7.8 / 24.4%
Power, slice / setup / block                37.2 / 23.6 / 175.9 mW     37.2 / 23.6 / 175.9 mW
ECO: cells added, removed, moved, resized   4, 0, 0, 0                 0, 0, 0, 0
ECO: nets rerouted, layers                  7, all                     9 (2 tie nets), M1 to M6
ECO: TS loop slack at SS, before / after    -                          +125.6 / +125.6 ps
==========================================  =========================  ========================

Every target still holds, but several margins shrank. The slice's own
flip-flop skew rose from 26.9 to 48.4 ps, between the gated branches of
the record queue (earliest, 197 ps) and of the output FIFO (latest,
246 ps), not at the spares, and the flat clk_core skew rose to 77.5 ps
against its limit of 80 ps. The top's SLVT share rose to 24.4% against
25%, after route repair resized more cells. clk_fabric's skew of
18.2 ps lies within its limit of 21.4 ps. These are listed as
weaknesses of release 1.2; none was traced further in this run.

Not run here: make handoff and make mutant-proofs.
