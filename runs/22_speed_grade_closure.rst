=========================================
Run 22: Closure of every level at 1.0 ns
=========================================

Run 22 built the fixes of the speed grade plan (Implementation, section
Speed grade at 1.0 GHz) one at a time on the layouts of run 21, at four
threads, each level rebuilt from the stage that its change touched, and
ended at commit 1472318 with every level routed, the project's own
checks passing and the sign-off figures recorded in runs/signoff.csv.
The steps are listed below with the figure that each was judged on.

======  ===================================================  ===============================================================
Step    Change                                               Result
======  ===================================================  ===============================================================
22a     slices placed in name order (trial 21b)              record bus +28.5 ps; flat -10.8 ps on tri\_valid; clk_fabric
                                                             21.3 ps
22b     setup's tri\_ input budget 0.520 to 0.575 ns          top +40.1 ps (was -16.4), flat +16.5 ps; clk_fabric 20.5 ps
22c     clk_fabric in the top's balance, 4 ps                no step taken on the crossing's hold registers, 132.5 ps
                                                             against 150.8 ps: each step of about 20 ps passed the latest
22d     a step may take a stronger buffer                    flat +26.9 ps, clk_core 45.3 ps, clk_fabric 8.7 ps
22e     setup without RVT cells, fan-out limit 48            setup 57.9% (was 59.1%), +37.8 ps, spare share 1.00%
22f     spare clusters over the top's pins within 15, then   top's farthest cell stays 25.5 to 27.5 um from a cluster: the
        10 um; the top's reach 19 um, and 18 um              cells lie along the south edge, away from the pins; at 18 um
                                                             51 clusters, 2.09%
22g     pins and the lowest row covered again from the       at 20 um 2.15% of spares; at 22 um 1.95%, farthest cell
        clusters' places                                     21.3 um
======  ===================================================  ===============================================================

Step 22c showed why a trim of clk_fabric needed finer steps: the
control crossing's hold registers, behind their own clock gate, came
18 ps before the latest group, and the copy of their leaf's driver
added about 20 ps, so every step was taken back. With BUFx8 and BUFx12
as shorter steps the flip-flops lie within 8.0 ps.

Step 22f found that the far cells of the top were routing repair's
buffers on long nets along the die's south edge at x 575 to 585 um,
not beside the bin\_ pins (x 470 to 481 um). The clusters there stand
at the placed cell nearest their centres, on the strip's north side at
y 22 um, and the nearest on the south edge were 29 um away on either
side.

Figures
=======

The figures of commit 1472318's layouts are listed below, from each
level's own timing on extracted wires, the flat timing and the
project's own checks (make checks: 0 checks failed).

=======================================  ====================  ====================
Figure                                   Run 21 (trial 21b)    Run 22
=======================================  ====================  ====================
Setup slack at SS, slice / setup / top   +28.8 / +33.4 /       +28.8 / +37.8 /
                                         -16.4 ps              +40.1 ps
Hold slack at FF, slice / setup / top    +13.9 / +12.6 / -     +13.9 / +11.9 / +15.8 ps
Flat func, setup (SS) / hold (FF)        -10.78 / +12.46 ps    +37.52 / +11.90 ps
Flat shift, setup (SS) / hold (FF)       not run               +263.43 / +13.94 ps
Flat clk_core flip-flops, SS             523.8 to 574.3 ps,    556.3 to 605.2 ps,
                                         skew 50.5 ps          skew 49.0 ps
Flat clk_fabric flip-flops, SS           116.8 to 138.1 ps,    138.7 to 146.7 ps,
                                         skew 21.3 ps          skew 8.0 ps
TS loop slack at SS, base and ECO        +133.5 ps             +133.5 ps
Utilization, slice / setup               54.0% / 59.1%         54.0% / 57.9%
SLVT share, slice / setup / top          12.4 / 12.3 / 2.9%    12.4 / 17.7 / 0.3%
Spares, slice / setup / top              1.35 / 1.00 / -%      1.34 / 1.00 / 1.95%,
                                                               farthest 21.1 / 19.0 /
                                                               21.3 um
=======================================  ====================  ====================

The path classes of the flat timing at SS are listed below. No
endpoint fails, at SS or at FF.

==============================  ================  ================
Class                           Run 21b (ps)      Run 22 (ps)
==============================  ================  ================
top ports (tri\_ into setup)    -10.8             +87.7
setup arithmetic                +34.1             +37.8
record bus, strip to slices     +28.5             +37.5
record bus, setup to strip      +80.6             +42.0
result lanes, slices to strip   +46.5             +41.1
setup input queue macros        +81.5             +54.3
record queue and walker         +59.5             +59.5
reset release                   +40.9             +63.0
top, other                      +41.4             +42.5
TS loop, slice SRAM paths       over 100          over 100
==============================  ================  ================

The closest hold endpoints at FF are setup's arithmetic (+11.9 ps), the
TS loop (+13.9 ps) and setup's input queue (+14.4 ps).

Recording
=========

The sign-off command then ran with --record on these layouts, one run
for each of the five configurations, and wrote their figures to
runs/signoff.csv, since the period and every figure that follows it had
moved past the record check's 2%. Each ended in SIGNOFF PASS, with the
record check not applicable. Their main figures are listed below.

================  ==========  ==========  ==========  ===============
Configuration     Setup (ps)  Hold (ps)   Power (mW)  Workload rate
================  ==========  ==========  ==========  ===============
genet_slice       +36.2       +13.4       31.46       3.824
genet_setup       +43.5       +11.8       13.31       3.824
genet_bin         +40.5       +15.5       143.33      3.824
================  ==========  ==========  ==========  ===============

The top's own power is 143.33 - 4 x 31.46 - 13.31 = 4.18 mW, within
its 5.0 mW share, against the plan's estimate of 5.3 mW; the block
stays 21.7 mW under the specification's 165 mW.

Not traced
==========

The clk_core insertion at SS ends at 605.2 ps, 30.9 ps later than trial
21b's 574.3 ps and 4.9 ps earlier than release 1.3.1's; the change was
not traced. The specification sets no limit on it.
