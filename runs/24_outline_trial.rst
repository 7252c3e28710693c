==================================================
Run 24: Cell area, recovery and outlines at 1.0 ns
==================================================

Run 24 reads where release 2.0's routed cell area went, takes back the
hold buffers that the scan chains needed, and lays out the outlines of
the plan (Implementation, section Outlines of release 2.1) one after the
other on release 2.0's RTL at 1.000 ns. Every layout was built from
synthesis to extracted wires at four threads a partition, with the top
at eight, and judged by its global route, its own timing and the flat
timing of make checks. The layout steps take a few minutes a level, so
each outline was routed rather than stopped at global route. The
release candidate is trial 24f, which the flow of release 2.1 builds.

Cell area of release 2.0
========================

make area-report on run 23's routed levels gives the groups below.
Logic cells without a unit in their names take the unit most common
among the named cells on their nets. The top's logic includes its 18
plain flip-flops and latches (6.8 um²), which take no scan.

==============================  ===================  ===================  ===================
Group                           Slice (um², %)       Setup (um², %)       Top (um², %)
==============================  ===================  ===================  ===================
Scan flip-flops                 1,521.8  49.8        1,265.3  37.6        969.2  40.3
Logic, by unit                  805.7  26.4          1,681.1  50.0        255.4  10.6
Hold buffers                    326.0  10.7          157.2  4.7           199.0  8.3
Setup repair, rebuilt logic     103.6  3.4           48.1  1.4            24.6  1.0
Setup repair, buffers           68.9  2.3            33.0  1.0            22.9  1.0
Clock tree                      64.2  2.1            40.6  1.2            72.1  3.0
Tap and end cells               59.8  2.0            42.3  1.3            61.1  2.5
Slew, load and fan-out buffers  40.2  1.3            7.9  0.2             704.0  29.2
Spares                          31.8  1.0            27.8  0.8            51.4  2.1
Port buffers                    27.9  0.9            42.3  1.3            34.1  1.4
Clock gates and tie cells       7.6  0.2             17.5  0.5            13.7  0.6
Total                           3,057.5              3,363.0              2,407.7
==============================  ===================  ===================  ===================

At placement the same levels held 2,625.5, 3,123.7 and 1,645.1 um², so
the tree, the hold buffers and late repair added 432, 239 and 763 um².
Scan added 304.4 um² over the slice's plain flip-flops and 253.0 um²
over setup's; upsizing added 7.9 and 4.7 um².

Each hold buffer was followed to the pin it pads. In the slice 3,532 of
4,120 pad scan inputs (SI) and 567 flip-flop D pins; in setup 1,375 of
2,077 pad scan inputs and 631 D pins; at the top 1,266 of 2,420 pad scan
inputs and 793 D pins. A hold path of the slice in shift mode at FF
(u_output_fifo.free_count[3] to free_count[0]) shows why: its launch
leaf arrives at 114.7 ps and its capture leaf at 132.0 ps, and with
the 8 ps uncertainty and 6.8 ps of SI hold time the 36.1 ps
clock-to-QN of SDFHx1 left +16.5 ps only after padding.

Trials
======

The trials are listed below. Utilization is at the routed level,
spares included, over the rows (slice target 52%, setup 54%).

=====  =================================================  =============  =============  ==========================================
Trial  Change                                             Slice          Setup          Judged by
=====  =================================================  =============  =============  ==========================================
24a    Delay cells HB1xp67 to HB4xp67 for hold repair,    3,003 um²,     3,342 um²,     hold buffers 4,648 / 2,327, mostly
       release 2.0's outlines                             61.7%          61.9%          HB1xp67; 55 and 21 um² saved
24b    24a and scan chains regrouped by clock leaf after  2,780 um²,     3,276 um²,     hold buffers 736 / 952; setup slack at
       the tree, release 2.0's outlines                   57.2%          60.7%          SS +42.9 / +34.5 ps
24c    24b, slice 98.496 um high, setup 112.8 um high     2,776 um²,     3,301 um²,     top global route 1,293 edges over at
                                                          52.1%          54.4%          placement and 1,644 on routes, 480 of
                                                                                        them under setup; detailed route clean
24d    24b, setup 113.28 um high, 4 um into the north     as 24c         3,298 um²,     global route failed: 831 nets must
       margin                                                            54.1%          leave the west column over 666 tracks
24e    24b, slice 98.496 um, setup 109.296 um high        2,776 um²,     3,274 um²,     global route 3 edges over at placement
                                                          52.1%          56.0%          and 12 on routes, as in release 2.0;
                                                                                        detailed route clean
24f    24e with the slice 97.44 um high, inside its       2,801 um²,     as 24e         global route 2 edges over at placement
       13,100 um² goal                                    54.0%                         and 10 on routes; detailed route clean
=====  =================================================  =============  =============  ==========================================

Trial 24b's regrouping needed two repairs of the chain tracing. Setup
repair had put some scan inputs behind a pair of inverters, one of them
a CKINVDCx16, and the first version stopped at it, so a slice chain was
regrouped over 1,144 of its 2,087 flip-flops. The tracing now passes
through buffers and inverters by parity, and fails unless each chain
reaches its scan_out port. The scan shift check of make checks passes
on every trial from 24c on (2,709 shift cycles, 12 chains).

The spares of trial 24c missed their band at the top: with half the
hold buffers gone, eight-cell clusters made 2.20% of the top's cells.
The top's clusters now leave out XOR2 and AO22 (1.69%), and setup's
reach is 18 um (1.46% on 24c's outline, against 1.16% at 20 um).

Trial 24e meets the slice's 52% but takes it to 13,233 um², over its
die-area goal of 13,100 um². Its sign-off record runs gave SIGNOFF PASS
for genet_setup only: genet_slice and genet_slice_eco stood open on the
goal, and genet_bin and genet_bin_eco open on their levels check, which
reads the slice's verdict, so the block would not sign off. Trial 24f
keeps the slice inside the goal at 97.44 um, the most rows that it
allows. There the slice reads 54.0%, outside its band, and the top's
clock trees, built again around the shorter slices, put clk_fabric's
flat flip-flop skew at 11.8 ps against its 10 ps limit: two spare
flip-flops alone on leaves and the reset synchronizers' leaf came at
128.8 to 130.5 ps, and the AHB read gate's branch at 140.6 ps. The
post-route balance could not close it, since its shortest step was
18.6 ps. Overshoots of 6 and 9 ps, a BUFx16f step, a BUFx2 ahead of the
leaf's buffer and a weaker leaf buffer were each tried on 24f's top;
none brought the skew under 10 ps (the last made it 17.0 ps), and none
is kept. Trial 24f is the release candidate, since every level signs
off there; the slice's utilization and clk_fabric's skew stand as
listed misses. The release run's figures (runs/25_release.rst) replace
the trials'. Trial 24e's figures are listed below with release 2.0's.

==========================================  ====================  ====================
Figure                                      Run 23                Run 24e
==========================================  ====================  ====================
Outline, slice / setup (um)                 134.352 x 94.992 /    134.352 x 98.496 /
                                            63.072 x 102          63.072 x 109.296
Rows, slice / setup (um²)                   4,864 / 5,395         5,332 / 5,847
Cell area routed, slice / setup (um²)       3,057.5 / 3,363.0     2,776.4 / 3,274
Utilization routed, slice / setup           62.9% / 62.3%         52.1% / 56.0%
Utilization placed, slice / setup           54.0% / 57.9%         49.2% / 53.7%
Hold buffers, slice / setup / top           4,120 / 2,077 /       744 / 920 / 1,069
                                            2,420
Strip under setup / slices                  20.0 / 27.0 um        12.7 / 23.5 um
Wires across x = 70 / 500 um (routed)       413 / 496             415 / 492
Setup slack at SS, slice / setup / top      +36.2 / +43.5 /       +29.3 / +17.5 /
(own timing)                                +40.5 ps              +25.7 ps
Hold slack at FF, slice / setup / top       +13.4 / +11.8 /       +13.9 / +12.4 /
                                            +15.5 ps              +16.5 ps
Flat func, setup (SS) / hold (FF)           +37.5 / +11.9 ps      +21.1 / +12.4 ps
Worst flat class at SS                      setup arithmetic,     setup arithmetic,
                                            +37.8 ps              +21.1 ps
Flat clk_core flip-flop skew, SS            49.0 ps               37.6 ps
Flat clk_fabric flip-flop skew, SS          8.0 ps                4.4 ps
Spares, slice / setup / top                 1.34 / 1.00 / 1.95%   1.78 / 1.29 / 1.67%
SLVT share, slice / setup / top             12.4 / 17.7 / 0.3%    14.9 / 13.5 / 0.4%
TS loop slack at SS, base and ECO           +133.5 ps             +95.3 ps
==========================================  ====================  ====================

Setup's own slack fell from +43.5 to +17.5 ps and the flat setup
arithmetic class with it, since setup's repair works on a taller
outline with the same cells; both stay positive. The TS loop keeps
15 ps over the ECO's 80 ps reserve. The slice's 98.496 um outline is
13,233 um², 1.0% over its die-area goal of 13,100 um², so trial 24f
takes the slice back inside it. Setup's 56.0% stands open: the outline
that would reach 54% (24c) overflows the strip under setup, and the one
that takes the north margin (24d) leaves the west column's nets too few
tracks.

The narrowed floorplan check fails on release 2.0's setup, routed and
placed::

  FAIL  utilization            62.3% (3363 um2 of cells, spares included, over 5395 um2 of rows), target 54% +/- 1
  FAIL  utilization            57.9% (3124 um2 of cells, spares included, over 5395 um2 of rows), target 54% at the final layout, 51.0% +/- 1.5 at placement

Clock skew
==========

make clock-leaves (scripts/clock_leaves.tcl) prints, for each group of
flip-flops, the earliest and the latest clock pin with its path from
the port, and where the two paths part. Release 1.3.1's layouts were
built again from commit 608ef0a for the comparison below (SS, func).

=====  =======  ================================  ==============================  ====
Level  Release  Earliest leaf (ps)                Latest leaf (ps)                Skew
=====  =======  ================================  ==============================  ====
Slice  1.3.1    spare_12, alone on a leaf, 238.6  ts_set[215], stage gate, 265.7  27.1
Slice  2.0      spare_14, alone on a leaf, 221.7  wb_set[163], stage gate, 252.7  31.0
Setup  1.3.1    spare_2, 222.7                    remainder[2], 234.4             11.7
Setup  2.0      spare_5, 223.1                    magnitude_a[40], BUFx4, 243.9   20.7
Flat   1.3.1    u_slice2 spare_12, 576.2          u_slice3 ts_set[215], 610.1     33.8
Flat   2.0      u_slice1 spare_14, 556.3          u_slice2 wb_set[163], 605.2     49.0
Slice  2.1      spare_8, alone on a leaf, 240.4   ts_far[8], stage gate, 268.5    28.1
Setup  2.1      spare_5, 219.4                    normal_y[40], gate, 240.8       21.4
Flat   2.1      top broadcast_data[63], 585.2     u_slice1, 622.7                 37.6
=====  =======  ================================  ==============================  ====

In release 2.0 the slice's spare flip-flop came 5.6 ps before every
other one, against 0.7 ps in 1.3.1; without it the slice's skew would
be 25.4 ps. Setup's tree builder made clkbuf_leaf_3 a BUFx4, since it
drove only three clock gates, though 216 flip-flops hung behind them,
and that branch arrived at 134.2 ps against 119.5 to 121.7 ps for its
BUFx12 siblings. At the top the post-route balance buffered slices 0,
2 and 3 but left slice 1 within clk_core's 12 ps band, so the slices'
pins lay 18.4 ps apart (5.8 ps in 1.3.1). The tree's options did not
change between the releases; the builder's choices followed the new
netlists and placements. In release 2.1's layouts setup's gate-feeding
buffers are BUFx12 and the slices' pins lie within 4.5 ps.

Three fixes at the tree's build were tried on trial 24e and none was
kept, since each made the skew larger:

* Spare flip-flops moved onto the leaf of the nearest working
  flip-flop, and buffers ahead of clock gates made BUFx12: slice 55.5
  ps, setup 26.9 ps, flat 64.0 ps (over the 60 ps limit). Isolated
  spares sit far from any working leaf, and the wire to them slowed that
  leaf by 23 ps.
* Spare flip-flops moved onto the nearest working leaf buffer instead:
  slice 53.4 ps, setup 23.3 ps.
* A band of 5 ps for partition pins in the top's balance: flat 42.6 ps
  against 37.6 ps, and the top's hold at FF fell to +8.5 ps.

Not run
=======

Sign-off was not run on the trials; the release run's figures replace
these. TT was not traced for the skew. Equivalence of the regrouped
chains is left to sign-off's equiv check and the scan shift check.
