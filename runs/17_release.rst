==========================================
Run 17: Release 1.3 from a clean checkout
==========================================

make signoff ran from a clean checkout of commit db28a17 with an empty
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
that run 16 recorded.

Before and after
================

The figures of release 1.2 (run 15) and release 1.3 (this run) are
listed below. Power is the sign-off's, at TT over the whole workload
run; the groups come from scripts/power_breakdown.py on each run's
sign-off output. Placed cells are the sign-off's count, without taps and
fill, spares included. Flat figures are late arrivals at SS from the
flat timing of the base hierarchy.

==========================================  ==========================  ==========================
Figure                                      Run 15                      Run 17
==========================================  ==========================  ==========================
Power, block                                175.88 mW                   137.35 mW
Power, slice / setup / top's own            37.21 / 23.62 / 3.40 mW     30.01 / 12.28 / 5.02 mW
Slice: internal, switching, leakage         17.99, 2.43, 0.79 mW        10.82, 2.40, 0.79 mW
Slice: clock, sequential, combinational,    1.49, 2.40, 1.93,           1.56, 2.38, 1.95,
macro                                       31.39 mW                    24.12 mW
Setup: internal, switching, leakage         16.95, 1.76, 0.41 mW        5.64, 1.74, 0.41 mW
Setup: clock, sequential, combinational,    0.72, 1.64, 1.79,           0.71, 1.64, 1.82,
macro                                       19.47 mW                    8.10 mW
Top's own: internal, switching, leakage     1.80, 1.55, 0.05 mW         2.70, 2.28, 0.03 mW
Top's own: clock, sequential,               0.98, 0.93, 1.50 mW         1.64, 0.93, 2.44 mW
combinational
Groups, slice: macros' Liberty, clock       15.39, 1.47, 1.56, 0.82,    8.12, 1.54, 1.56, 0.81,
tree, flip-flop clock pins, flip-flop       1.10, 0.17, 0.66 mW         1.11, 0.20, 0.64 mW
data, combinational, hold, repair and port
Groups, setup: the same                     14.98, 0.69, 0.91, 0.71,    3.60, 0.68, 0.91, 0.72,
                                            1.49, 0.06, 0.25 mW         1.49, 0.06, 0.27 mW
Groups, top: clock tree, flip-flop clock    0.95, 0.65, 0.24, 0.19,     1.62, 0.65, 0.24, 0.16,
pins, data, combinational, hold, repair     0.05, 1.26 mW               0.10, 2.18 mW
and port
Memory gates, saving (plan / measured)      -                           slice 7.30 / 7.20 mW,
                                                                        setup 11.40 / 11.35 mW,
                                                                        block 40.6 / 40.1 mW
Placed cells, slice / setup / top           18,220 / 21,355 / 17,258    18,229 / 21,559 / 22,544
Spares, slice / setup / top                 356 / 252 / 328             278 / 238 / 352
Spare share (of placed cells, taps          1.76 / 1.10 / 1.69%         1.37 / 1.03 / 1.43%
included)
Utilization, slice / setup (rows)           53.1% / 57.7%               52.6% / 57.9%
Setup slack at SS, slice / setup / top      +74.8 / +40.1 / +98.4 ps    +66.6 / +56.4 / +34.6 ps
Hold slack, slice / setup / top             +13.2 / +12.8 / +15.3 ps    +14.5 / +13.0 / +16.7 ps
Flat func, setup (SS) / hold (FF)           +32.7 / +12.9 ps            +16.4 / +13.2 ps
Flat shift, setup (SS) / hold (FF)          +582.8 / +17.1 ps           +497.7 / +20.7 ps
Flat clk_core flip-flops, SS                522.0 to 599.5, 77.5 ps     627.2 to 676.3, 49.2 ps
Flat clk_core flip-flops, FF                317.1 to 361.5, 44.4 ps     378.6 to 416.1, 37.5 ps
Flat clk_fabric flip-flops, SS              151.5 to 169.7, 18.2 ps     129.1 to 136.1, 7.1 ps
Own skew, slice / setup / top (flat)        48.4 / 14.8 / 52.4 ps       27.1 / 11.7 / 28.4 ps
SLVT share, slice / setup / top             7.1 / 7.8 / 24.4%           8.3 / 9.1 / 3.7%
IR drop, slice / setup / top                0.64 / 0.52 / 0.33%         0.65 / 0.40 / 0.26%
IR drop, worst sum                          0.97%                       0.91%
Throughput, workload / peak                 3.820 / 3.992               3.820 / 3.992
ECO: cells added, removed, moved, resized   0, 0, 0, 0                  0, 0, 0, 0
ECO: nets rerouted, layers                  9 (2 tie nets), M1 to M6    10 (2 tie nets)
ECO: TS loop slack at SS, before / after    +125.6 / +125.6 ps          +123.9 / +123.9 ps
==========================================  ==========================  ==========================

The block's power fell by 38.5 mW: 40.1 mW from the memory clock gates,
against the plan's 40.6 mW, less 1.6 mW more in the top's own cells,
whose clock balance buffers and repair at 60 ps added 5,286 cells. The
figure is 27.6 mW under the specification's 165 mW. Each level lies
within its share of the budget (slice 30.0 of 35, setup 12.3 of 20,
top's own 5.0 of 5.0 mW).

The ECO took spare_8_OR2x2_0 (13.7 um from the mean place of its
loads) and spare_8_INVx2_0 for the cull term, and spare_1_OR2x2_0
(5.6 um) and spare_1_INVx1_0 for the replace term, from the output of
the repair buffer that the base puts on ts_cull_ok for both terms. The
TS loop's worst path ends in the WB decision registers without passing
ts_cull_ok, so its slack is unchanged; the path through ts_cull_ok went
from +451.6 to +437.3 ps.

Missed, and not measured by any check: the flat clk_core insertion at
SS, 627.2 to 676.3 ps, over the 618.6 ps that releases 1.0 to 1.2 kept
(runs/16_power.rst gives the cause). make mutant-proofs ran on the RTL of
commit db28a17 outside this checkout: the walker row mutant's slice and
memory proofs passed for both revisions.
