=========================================
Run 25: Release 2.1 from a clean checkout
=========================================

make signoff ran from a clean checkout of commit be61a10 with an empty
build folder, at four threads, under the release bars (signoff run
--release, with tb/pending empty and the two utilization rows of
signoff/pending, which are the floorplan check's own). It rebuilt every
level from synthesis to GDS and views, ran the sign-off command on the
three levels of the base revision, the project's own checks, then the
ECO revision's metal-only change, its two sign-off runs and its own
checks. make handoff in the same checkout then built both revisions'
hand-off folders. The verdicts were::

    SIGNOFF PASS genet_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    1 checks failed
    SIGNOFF PASS genet_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    1 checks of the ECO revision failed

The check that failed in both hierarchies is the flat timing in func,
on clk_fabric's flip-flop skew (``REGISTERS SS clk_fabric 100 flops ...
skew 11.8 ps ... limit 10 ps: FAIL``); every other own check passed, the
floorplan check with setup's and the slice's utilization open on the
pending list. make signoff therefore ended with status 2.

Every record check passed, so the main figures lie within 2% of those
that the record runs on trial 24f's layouts wrote to runs/signoff.csv.
Every level's final DEF equals trial 24f's byte for byte, so the
figures of runs/24_outline_trial.rst for trial 24f are this run's too.

Before and after
================

The figures of release 2.0 (run 23) and release 2.1 (this run) are
listed below. Power is the sign-off's, at TT over the whole workload
run. Flat figures are late arrivals at SS from the flat timing of the
base hierarchy, unless FF is named. Cell areas come from make
area-report and utilization from the floorplan check, both on the
routed levels.

==========================================  ==========================  ==========================
Figure                                      Run 23 (release 2.0)        Run 25 (release 2.1)
==========================================  ==========================  ==========================
Slice outline, die area                     134.352 x 94.992 um,        134.352 x 97.44 um,
                                            12,762 um²                  13,091 um²
Setup outline, die area                     63.072 x 102 um,            63.072 x 109.296 um,
                                            6,433 um²                   6,893 um²
Rows, slice / setup                         4,864 / 5,395 um²           5,188 / 5,847 um²
Band rows of the slice                      34                          43
Cell area routed, slice / setup             3,057.5 / 3,363.0 um²       2,801.3 / 3,274.0 um²
Utilization routed, slice / setup           62.9% / 62.3%               54.0% / 56.0%
Same, without spares                        62.2% / 61.8%               53.3% / 55.4%
Utilization placed, slice / setup           54.0% / 57.9%               51.3% / 53.7%
Channels between partitions                 8.208 um                    8.208 um
Strip under setup / under the slices        20.0 / 27.0 um              12.7 / 24.6 um
Top global route, edges over (placement,    3 / 2                       2 / 10
routes)
Setup slack at SS, slice / setup / top      +36.2 / +43.5 / +40.5 ps    +40.1 / +26.3 / +23.6 ps
Hold slack at FF, slice / setup / top       +13.4 / +11.8 / +15.5 ps    +14.4 / +12.1 / +16.9 ps
Flat func, setup (SS) / hold (FF)           +37.5 / +11.9 ps            +21.1 / +12.4 ps
Flat shift, setup (SS) / hold (FF)          +263.4 / +13.9 ps           +424.8 / +13.9 ps
Worst flat path by class (SS):
  top ports                                 not recorded                +67.9 ps
  setup arithmetic / input queue            +37.8 / +54.3 ps            +21.1 / +44.0 ps
  record bus, strip to slices               +37.5 ps                    +42.0 ps
  result lanes, slices to strip             +41.1 ps                    +41.3 ps
  record queue and walker                   +59.5 ps                    +59.9 ps
  TS loop and its banks                     over +100 ps                +84.7 ps
  reset release                             +63.0 ps                    +41.0 ps
SLVT share, slice / setup / top             12.4 / 17.7 / 0.3%          15.5 / 13.5 / 0.5%
Power, block                                143.33 mW                   142.72 mW
Power, slice / setup / top's own            31.46 / 13.31 / 4.18 mW     31.33 / 13.22 / 4.18 mW
IR drop, slice / setup / top                0.84 / 0.23 / 0.28%         0.73 / 0.33 / 0.28%
IR drop, worst sum                          1.12%                       1.01%
Own skew, slice / setup / top (flat)        31.0 / 20.7 / 25.9 ps       26.9 / 21.5 / 25.2 ps
Flat clk_core flip-flops, SS                556.3 to 605.2, 49.0 ps     613.1 to 651.7, 38.6 ps
Flat clk_core flip-flops, FF                342.9 to 379.0, 36.1 ps     374.6 to 402.9, 28.3 ps
Flat clk_fabric flip-flops, SS              138.7 to 146.7, 8.0 ps      128.8 to 140.6, 11.8 ps
                                                                        (FAIL, limit 10)
Clock pins, slices / setup (flat, SS)       355.2 to 373.6 / 376.7 ps   399.8 to 406.5 / 430.9 ps
Hold buffers, slice / setup / top           4,120 / 2,077 / 2,420       725 / 920 / 891
Top's clock tree cells                      448                         426
Spares, slice / setup / top                 1.34 / 1.00 / 1.95%         1.78 / 1.29 / 1.66%
Farthest cell from a cluster, slice /       21.1 / 19.0 / 21.3 um       20.8 / 22.3 / 24.4 um
setup / top
Placed cells, slice / setup / top           18,599 / 22,254 / 18,054    15,414 / 21,182 / 16,403
Throughput, workload / peak                 3.824 / 3.992               3.824 / 3.992
ECO: cells added, removed, moved, resized   0, 0, 0, 0                  0, 0, 0, 0
ECO: nets rerouted                          8                           10
TS loop slack at SS, base / ECO             +133.5 / +133.5 ps          +81.9 / +81.7 ps
ECO: ts_cull_ok path before / after         +366.5 / +370.1 ps          +357.3 / +336.4 ps
==========================================  ==========================  ==========================

The cell area of each partition is listed below by group, routed.

==============================  ===================  ===================
Group                           Slice, run 23 / 25   Setup, run 23 / 25
                                (um²)                (um²)
==============================  ===================  ===================
Scan flip-flops                 1,521.8 / 1,521.8    1,265.3 / 1,265.3
Logic, by unit                  805.7 / 788.9        1,681.1 / 1,685.7
Hold buffers                    326.0 / 42.4         157.2 / 53.8
Setup repair, rebuilt logic     103.6 / 150.7        48.1 / 50.4
Setup repair, buffers           68.9 / 72.4          33.0 / 27.6
Clock tree                      64.2 / 61.0          40.6 / 40.9
Tap and end cells               59.8 / 61.0          42.3 / 44.7
Slew, load and fan-out buffers  40.2 / 31.9          7.9 / 11.9
Spares                          31.8 / 35.9          27.8 / 34.3
Port buffers                    27.9 / 27.7          42.3 / 42.0
Clock gates and tie cells       7.6 / 7.6            17.5 / 17.5
Total                           3,057.5 / 2,801.3    3,363.0 / 3,274.0
==============================  ===================  ===================

The slice's setup repair rebuilt 47 um² more logic on the shorter
outline than on trial 24e's (103.6 um² in release 2.0), which took back
part of what the hold buffers gave: its routed area is 2,801 um²
against 2,776 um² at 98.496 um.

The block draws 0.6 mW less than release 2.0: 3,400 fewer hold buffers
in each slice and 1,500 fewer at the top. The flat clk_core insertion
is 46 ps later, since the top's tree reaches the slices' pins, which
stand 3.5 um lower, through a deeper branch (399.8 to 406.5 ps against
355.2 to 373.6 ps); the specification sets no limit on it, and the
skew fell from 49.0 to 38.6 ps.

Missed or not run
=================

The slice's utilization (54.0%) and setup's (56.0%) stand open on the
pending list, and the flat clk_fabric skew misses its 10 ps limit by
1.8 ps, so the flat timing of make checks and make checks-eco fails in
func at SS (runs/24_outline_trial.rst gives the causes and the fixes
that were tried). make mutant-proofs was not run again: no RTL changed
since release 1.3.1, whose proofs passed.
