===========================================
Run 20: Release 1.3.1 from a clean checkout
===========================================

make signoff ran from a clean checkout of commit 608ef0a with an empty
build folder inside the checkout, at four threads, under the release
bars (signoff run --release, with tb/pending and signoff/pending
empty). It rebuilt every level from synthesis to GDS and views, ran the
sign-off command on the three levels of the base revision, the
project's own checks, then the ECO revision's metal-only change, its two
sign-off runs and its own checks. make handoff in the same checkout then
built both revisions' hand-off folders. The verdicts were::

    SIGNOFF PASS genet_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 checks failed
    SIGNOFF PASS genet_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 checks of the ECO revision failed


Every record check passed, so the main figures lie within 2% of those
that run 16 recorded in runs/signoff.csv. The partitions' layouts equal
release 1.3's; the top's final.def equals trial 19 of run 18 byte for
byte.

Before and after
================

The figures of release 1.3 (run 17) and release 1.3.1 (this run) are
listed below. Power is the sign-off's, at TT over the whole workload
run; the top's groups come from scripts/power_breakdown.py on each
run's sign-off output. Flat figures are late arrivals at SS from the
flat timing of the base hierarchy, unless FF is named.

==========================================  ==========================  ==========================
Figure                                      Run 17                      Run 20
==========================================  ==========================  ==========================
Power, block                                137.35 mW                   137.11 mW
Power, slice / setup / top's own            30.01 / 12.28 / 5.02 mW     30.01 / 12.28 / 4.78 mW
Top's own: internal, switching, leakage     2.70, 2.28, 0.03 mW         2.50, 2.25, 0.03 mW
Top's own: clock, sequential,               1.64, 0.93, 2.44 mW         1.41, 0.93, 2.43 mW
combinational
Top: clock tree cells and their power       810, 1.62 mW                547, 1.36 mW
Top: hold buffers and their power           2,613, 0.10 mW              2,452, 0.10 mW
Placed cells, slice / setup / top           18,229 / 21,559 / 22,544    18,229 / 21,559 / 22,122
Spare share, top (taps included);           1.43%, 24.8 um              1.45%, 24.8 um
farthest cell
Setup slack at SS, slice / setup / top      +66.6 / +56.4 / +34.6 ps    +66.6 / +56.4 / +34.3 ps
Hold slack at FF, slice / setup / top       +14.5 / +13.0 / +16.7 ps    +14.5 / +13.0 / +14.3 ps
Flat func, setup (SS) / hold (FF)           +16.4 / +13.2 ps            +12.4 / +13.2 ps
Flat shift, setup (SS) / hold (FF)          +497.7 / +20.7 ps           +496.7 / +16.9 ps
Flat clk_core flip-flops, SS                627.2 to 676.3, 49.2 ps     576.2 to 610.1, 33.8 ps
Flat clk_core flip-flops, FF                378.6 to 416.1, 37.5 ps     351.6 to 393.2, 41.6 ps
Flat clk_fabric flip-flops, SS              129.1 to 136.1, 7.1 ps      129.1 to 136.2, 7.1 ps
Own skew, slice / setup / top (flat)        27.1 / 11.7 / 28.4 ps       27.1 / 11.7 / 28.6 ps
Top's clock gates, lead on the top's mean   124.3 / 171.7 / 244.1 ps    77.8 / 124.5 / 212.9 ps
(min / mean / max)
SLVT share, slice / setup / top             8.3 / 9.1 / 3.7%            8.3 / 9.1 / 3.4%
IR drop, slice / setup / top                0.65 / 0.40 / 0.26%         0.65 / 0.40 / 0.26%
Throughput, workload / peak                 3.820 / 3.992               3.820 / 3.992
ECO: cells added, removed, moved, resized   0, 0, 0, 0                  0, 0, 0, 0
ECO: nets rerouted                          10 (2 tie nets)             10 (2 tie nets)
ECO: TS loop slack at SS, before / after    +123.9 / +123.9 ps          +123.9 / +123.9 ps
==========================================  ==========================  ==========================

The top's clock balance now adds 310 cells (204 BUFx4, 49 BUFx8 and
57 BUFx12, each a copy of the cell it follows) and two BUFx12 tap
buffers, against 573 BUFx4 in run 17. Its own power falls by 0.24 mW,
now within its 5.0 mW share of the budget, and the block stays 27.9 mW
under the specification's 165 mW.

Missed, and not measured by any check: the flat clk_core insertion ends
at 610.1 ps, within the 618.6 ps of releases 1.0 and 1.1 but 10.6 ps
after release 1.2's 599.5 ps (runs/18_clock_insertion.rst gives the
cause). make mutant-proofs was not run again: the RTL equals release
1.3's, whose proofs passed.
