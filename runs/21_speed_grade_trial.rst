=========================================
Run 21: First layout of every level at 1.0 ns
=========================================

Commit 4912ccb copies the specification's new limits (clk_core at
1.000 ns in func, the crossings' and asynchronous resets' bound at
0.9 ns) and changes nothing else of release 1.3.1. Every level was
synthesized, placed, routed and extracted from it at four threads, the
ECO revision was made on the routed slice for its TS loop figures, and
the flat timing ran on the three levels' netlists and SPEF. The layout
steps take a few minutes a level here, so each level was routed rather
than stopped at global route.

The first top put u_slice0 at the east end of the row (x 511.056 um)
and u_slice1 to u_slice3 one place west of their planned places. The
floorplan script sorted the slice instances as objects, whose order
follows their places in memory. Release 1.3.1's netlist happened to come
out in name order, the new one did not. That top is trial 21a below.
The floorplan script now sorts the instance names, the floorplan check
has a partition row item that fails on trial 21a's placed top
(``FAIL place u_slice0 x 511.056 um, planned 83.376 um``), and trial 21b
is the same netlist with the slices in their places.

Levels
======

The figures of each level are listed below, from its own timing on
extracted wires.

=======================================  ====================  ====================
Figure                                   Run 20 (1.111 ns)     Run 21 (1.000 ns)
=======================================  ====================  ====================
Setup slack at SS, slice / setup         +66.6 / +56.4 ps      +28.8 / +33.4 ps
Setup slack at SS, top (21a / 21b)       +34.3 ps              -9.2 / -16.4 ps
Hold slack at FF, slice / setup / top    +14.5 / +13.0 /       +13.9 / +12.6 /
                                         +14.3 ps              +12.4 ps (21a)
TS loop slack at SS, base and ECO        +123.9 ps             +133.5 ps
Placed cells, slice / setup              18,229 / 21,559       18,605 / 22,399
Utilization, slice / setup (band 52%     52.6% / 57.9%         54.0% / 59.1% (FAIL)
and 54%, each +/- 4)
SLVT share, slice / setup / top          8.3 / 9.1 / 3.4%      12.4 / 12.3 / 2.9%
=======================================  ====================  ====================

Synthesis at 1.0 ns rebuilt setup's arithmetic with faster adders: 198
fewer full adders and more XOR, AO21 and OR2 cells, 79 um2 more than a
synthesis of the same commit at 1.111 ns, which places at 57.9% like
run 20. The TS loop keeps +133.5 ps, against +123.9 ps at 1.111 ns,
because synthesis at 1.0 ns built its path 120.6 ps shorter, so it keeps
more than the specification's 80 ps. The ECO summary gives the same
loop slack before and after the ECO, and +366.5 ps before and +370.1 ps
after on the ts_cull_ok path, which the ECO lengthens but whose wires
are extracted again.

Flat timing
===========

The flat timing of both trials is listed below.

=======================================  =======================  =======================
Figure                                   Trial 21a                Trial 21b
=======================================  =======================  =======================
func setup at SS / hold at FF            -16.71 / +12.46 ps       -10.78 / +12.46 ps
clk_core flip-flops at SS                611.3 to 671.4 ps,       523.8 to 574.3 ps,
                                         skew 60.2 ps (FAIL)      skew 50.5 ps
Partition clock pins at SS               407.2 to 435.5 ps        322.4 to 351.0 ps
clk_fabric flip-flops at SS              137.0 to 142.0 ps,       116.8 to 138.1 ps,
                                         skew 5.0 ps              skew 21.3 ps (FAIL)
shift setup at SS / hold at FF           +445.16 / +16.54 ps      not run
=======================================  =======================  =======================

The failing and nearly failing setup endpoints at SS, grouped by
scripts/path_classes.py, are listed below. Listed counts every endpoint
within 100 ps of failing. A class with none listed has more than
100 ps. The crossings' 0.9 ns bound kept +445.2 ps and the recovery
checks +1,267 ps, in groups of their own.

==============================  ================  ================  ================  ================
Class                           21a listed        21a failing       21a worst (ps)    21b worst (ps)
==============================  ================  ================  ================  ================
top ports (tri\_ into setup)    33                6                 -16.7             -10.8
record bus, strip to slices     869               22                -7.5              +28.5
record bus, setup to strip      1                 0                 +16.4             +80.6
setup arithmetic                400               0                 +34.1             +34.1
setup input queue macros        14                0                 +81.5             +81.5
record queue and walker         200               0                 +59.5             +59.5
result lanes, slices to strip   3                 0                 +57.6             +46.5
reset release                   4                 0                 +69.8             +40.9
top, other                      39                0                 +41.7             +41.4
TS loop, slice SRAM paths       0                 0                 over 100          over 100
==============================  ================  ================  ================  ================

No hold endpoint at FF failed in either trial. The closest were setup's
arithmetic (+12.6 ps), the top's own logic (+12.5 ps) and the TS loop
(+13.9 ps).

Causes
======

The record bus failed in trial 21a only because u_slice0, which the
broadcast register drives, stood 430 um east of it behind 16
repeaters. In place, its worst path keeps +28.5 ps.

The triangle link fails in both trials. The setup partition's budget
for tri\_valid allows 20 ps for the top's part of the path, but the top
spends 74 ps at SS, 39.7 ps in its input buffer (BUFx4, RVT) and 34.3 ps
in a hold buffer, and the path starts from the mean clock arrival of the
whole block while setup's registers take the early, derated arrival of
a 550 ps tree. Its worst endpoints are setup's queue write pointer and
the register files' write clock gates.

clk_fabric's tree hangs the AHB slave's read gate from the root and
builds two buffer stages behind it, so the 58 flip-flops behind and
beside it come 16 to 21 ps after the other 41. The top's balance held
only clk_core's leaves back.

Setup's utilization is over its band because of the new arithmetic,
not its repair: placement repair added 1.8% to the synthesized area,
as at 1.111 ns.
