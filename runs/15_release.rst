==========================================
Run 15: Release 1.2 from a clean checkout
==========================================

make signoff ran from a clean checkout of commit 3577ed2 with an empty
build folder inside the checkout, at four threads, under the release
bars (signoff run --release, with tb/pending and signoff/pending
empty). It rebuilt every level from synthesis to GDS and views, with
the spare clusters, ran the sign-off command on the three levels of the
base revision, the project's own checks, then the ECO revision's
metal-only change, its two sign-off runs and its own checks, and took
118 minutes. make handoff in the same checkout then built the
ECO top's views and gathered both revisions' hand-off folders,
9 minutes more. The verdicts were::

    SIGNOFF PASS genet_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 checks failed
    SIGNOFF PASS genet_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 checks of the ECO revision failed
    0 SDC checks failed
    base: manifest of 30 files, commit 3577ed2, tree clean
    eco: manifest of 30 files, commit 3577ed2, tree clean

Every record check passed, so the main figures lie within 2% of those
that run 14 recorded. The spare check passed on every level's final
layout, and the ECO's comparison with the base found no cell added,
removed, moved or resized. Every layout equals run 14's byte for byte.
runs/signoff/ holds the excerpts, and genet_slice_eco_change.txt the
ECO's choice of spares and its comparison with the base.

Before and after
================

The figures of release 1.1 (run 13) and release 1.2 (this run) are
listed below. Placed cells are the sign-off's count, without taps and
fill, spares included; the spare share counts taps with the placed
cells. Flat figures are late arrivals at SS from the flat timing of the
base hierarchy.

==========================================  =========================  ==========================
Figure                                      Run 13                     Run 15
==========================================  =========================  ==========================
Placed cells, slice / setup / top           17,952 / 21,227 / 15,706   18,220 / 21,355 / 17,258
Spares, slice / setup / top                 none                       356 / 252 / 328
Spare share, taps included (without)        -                          1.76 / 1.10 / 1.69%
                                                                       (1.95 / 1.18 / 1.90%)
Farthest cell from a cluster                -                          20.0 / 19.6 / 24.4 um
Utilization, slice / setup (rows)           52.3% / 57.3%              53.1% / 57.7%, 52.3% /
                                                                       57.1% without spares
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
Die area, slice / setup / top               12,762 / 6,433 / 84,500    12,762 / 6,433 / 84,500
                                            um2                        um2
ECO: cells added, removed, moved, resized   4, 0, 0, 0                 0, 0, 0, 0
ECO: nets with new connections, layers      7, all layers              9 (2 of them tie nets),
                                                                       wiring on M1 to M6
ECO: TS loop slack at SS, before / after    -                          +125.6 / +125.6 ps
ECO: slice setup / hold (sign-off)          +79.8 / +11.5 ps           +74.8 / +13.2 ps
==========================================  =========================  ==========================

The ECO took spare_6_OR2x2_0 (7.9 um from the mean place of its loads)
and spare_6_INVx1_1 for the cull term, and spare_0_OR2x2_0 (2.8 um) and
spare_0_INVx1_0 for the replace term. The half-perimeter wire that the
two terms added is 44.8 and 90.6 um. The TS loop's worst path ends in
the WB decision registers without passing ts_cull_ok, so its slack is
unchanged; the path through ts_cull_ok, which the OR2 lengthens, went
from +551.9 to +510.8 ps.

Not run here: make mutant-proofs, whose proofs concern the RTL, which
release 1.2 leaves unchanged.
