=========================================
Run 23: Release 2.0 from a clean checkout
=========================================

make signoff ran from a clean checkout of commit 20245d8 with an empty
build folder, at four threads, under the release bars (signoff run
--release, with tb/pending and signoff/pending empty). It rebuilt every
level from synthesis to GDS and views with clk_core at 1.000 ns, ran
the sign-off command on the three levels of the base revision, the
project's own checks, then the ECO revision's metal-only change, its two
sign-off runs and its own checks. make handoff in the same checkout then
built both revisions' hand-off folders at 1.0 GHz. The verdicts were::

    SIGNOFF PASS genet_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 checks failed
    SIGNOFF PASS genet_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 checks of the ECO revision failed

Every record check passed, so the main figures lie within 2% of those
that run 22 recorded in runs/signoff.csv. Every level's final
layout, the ECO summary and every sign-off figure but the simulators'
run times equal those of run 22's layouts byte for byte, so the figures
of runs/22_speed_grade_closure.rst are this run's too.

Before and after
================

The figures of release 1.3.1 (run 20, 1.111 ns) and release 2.0 (this
run, 1.000 ns) are listed below. Power is the sign-off's, at TT over the
whole workload run; the top's groups come from scripts/power_breakdown.py.
Flat figures are late arrivals at SS from the flat timing of the base
hierarchy, unless FF is named.

==========================================  ==========================  ==========================
Figure                                      Run 20                      Run 23
==========================================  ==========================  ==========================
Setup slack at SS, slice / setup / top      +66.6 / +56.4 / +34.3 ps    +36.2 / +43.5 / +40.5 ps
Hold slack at FF, slice / setup / top       +14.5 / +13.0 / +14.3 ps    +13.4 / +11.8 / +15.5 ps
Flat func, setup (SS) / hold (FF)           +12.4 / +13.2 ps            +37.5 / +11.9 ps
Flat shift, setup (SS) / hold (FF)          +496.7 / +16.9 ps           +263.4 / +13.9 ps
Worst flat path by class (SS):
  triangle link into setup                  not recorded                +87.7 ps
  setup arithmetic / input queue            not recorded                +37.8 / +54.3 ps
  record bus, setup to strip / to slices    not recorded                +42.0 / +37.5 ps
  result lanes, slices to strip             not recorded                +41.1 ps
  record queue and walker                   not recorded                +59.5 ps
  TS loop and its banks, SRAM paths         not recorded                over +100 ps
  crossings (0.9 ns bound) / reset release  not recorded                over +100 / +63.0 ps
TS loop slack at SS, base / ECO             +123.9 / +123.9 ps          +133.5 / +133.5 ps
Placed cells, slice / setup / top           18,229 / 21,559 / 22,122    18,599 / 22,254 / 18,054
Utilization, slice / setup                  52.6% / 57.9%               54.0% / 57.9%
SLVT share, slice / setup / top             8.3 / 9.1 / 3.4%            12.4 / 17.7 / 0.3%
Power, block                                137.11 mW                   143.33 mW
Power, slice / setup / top's own            30.01 / 12.28 / 4.78 mW     31.46 / 13.31 / 4.18 mW
Slice: internal, switching, leakage,        not recorded                11.97, 2.68, 0.81,
macros                                                                  24.92 mW
Setup: internal, switching, leakage,        not recorded                6.41, 1.97, 0.43,
macros                                                                  8.46 mW
Top's own: clock tree cells and power       547, 1.36 mW                448, 1.48 mW
Top: hold buffers and their power           2,452, 0.10 mW              2,420, 0.10 mW
IR drop, slice / setup / top                0.65 / 0.40 / 0.26%         0.84 / 0.23 / 0.28%
IR drop, worst sum                          0.91%                       1.12%
Flat clk_core flip-flops, SS                576.2 to 610.1, 33.8 ps     556.3 to 605.2, 49.0 ps
Flat clk_core flip-flops, FF                351.6 to 393.2, 41.6 ps     342.9 to 379.0, 36.1 ps
Flat clk_fabric flip-flops, SS              129.1 to 136.2, 7.1 ps      138.7 to 146.7, 8.0 ps
Own skew, slice / setup / top (flat)        27.1 / 11.7 / 28.6 ps       31.0 / 20.7 / 25.9 ps
Spares, slice / setup / top                 1.37 / 1.03 / 1.45%         1.34 / 1.00 / 1.95%
Farthest cell from a cluster, top           24.8 um                     21.3 um
Throughput, workload / peak                 3.820 / 3.992               3.824 / 3.992
ECO: cells added, removed, moved, resized   0, 0, 0, 0                  0, 0, 0, 0
ECO: nets rerouted                          10 (2 tie nets)             8 (1 tie net)
ECO: ts_cull_ok path before / after         not recorded                +366.5 / +370.1 ps
Power, ECO revision                         137.1 mW                    143.33 mW
==========================================  ==========================  ==========================

The block draws 6.2 mW more than at 900 MHz, 4.5% for an 11% faster
clock: the specification's fixed SRAM estimate, 68.5 mW of the block,
does not follow the clock. The top's own power fell by 0.6 mW; its
groups of run 20 were not kept, so the cause was not traced. It stays 21.7 mW under the
specification's 165 mW, and every level within its share.

Missed or not run
=================

make mutant-proofs was not run again: the RTL equals release 1.3.1's,
whose proofs passed. The flat clk_core skew is 49.0 ps and the slice's
own 31.0 ps, against 33.8 and 27.1 ps in release 1.3.1, within the
60 ps limit; the rise was not traced.
