=====================================================
Run 16: Memory clock gates and the clock trees rebuilt
=====================================================

Run 16 is the development build of release 1.3, at four threads a run,
in build folders of its own for each trial of the top. It started from
the layouts of release 1.2 (run 15), whose power was broken down by
scripts/power_breakdown.py (Implementation, section Power recovery), and
from the clock tree reports and worst paths of run 15. The first
partition build ran while the plan's review was under way; the review's
findings (review rows 22 to 28) were fixed before any layout named here
was kept.

Memory clock gates
==================

Each macro's Liberty view charges 1.345 pJ on both edges of every clock
pin, enabled or not, 2.42 mW a pin at 900 MHz, and the memories are
enabled in half the cycles or fewer. A gate on each memory's clock pin,
enabled by the memory's own enable, was estimated to save 40.6 mW.

The first build put the gates where the placer left them, up to 36 um
from their memories, and an ICGx1 drove the 25 fF clock pin across the
channel::

    u_memory.u_depth_a_bank0.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)  slew 482.5  delay 186.4
    u_memory.u_depth_c_bank1.u_macro  registers 272.2  target 232.2  arrival 421.1

The memories were clocked up to 190 ps after their target, and the
slice's setup slack fell to +42.1 ps. Each gate now stands beside its
memory's clock pin with a BUFx8 behind it, and the tree net that feeds
the gate is chosen with the gate's and buffer's delay allowed for. Every
memory then lands within 10 ps of its target (slice 211.9 to 230.3 ps
against 218.1 to 222.8, setup 202.9 to 213.1 against 195.5 to 203.3).

The sign-off's power of the partitions fell as below. The measured
saving is 7.20 mW a slice and 11.35 mW in setup, against the plan's 7.30
and 11.40 mW.

==============================  ==========  ==========
Figure                          Run 15      Run 16
==============================  ==========  ==========
Slice power                     37.21 mW    30.02 mW
Slice macros (Liberty and       31.39 mW    24.12 mW
fixed estimate)
Setup power                     23.62 mW    12.28 mW
Setup macros                    19.47 mW    8.10 mW
==============================  ==========  ==========

The slice's own skew
====================

Release 1.2's slice had 48.4 ps of flip-flop skew, against 26.9 ps in
release 1.1. The arrivals of run 15's slice at SS, grouped by the clock
gate ahead of each flip-flop, gave the record queue entries 210.8 to
222.4 ps and the output FIFO entries 229.0 to 258.7 ps. The tree
builder's log of run 15 reads::

    [INFO CTS-0911] The tree is balanced: 42 ps are kept back for what cells, legalizing and routing may add to a tree with skew on purpose (they mostly add less), which takes up the limit of 25 ps. A limit of about 52 ps leaves room.
    [WARNING CTS-0928] By the timer the registers of clk_core lie 53.4 ps apart, over all ways and edges, derates included. That passes -max_skew.

So the timed build gave up its 25 ps limit to its routing reserve and
spent skew on purpose between the gated branches. The spares changed
the placement and so the paths it timed, which is why the figure moved
from release 1.1 to 1.2. Trees built on run 15's placement, with the
rest of the flow unchanged, gave the skews below at the tree's own
estimate.

=============================================  ==========
Tree on run 15's placement                     Skew (ps)
=============================================  ==========
As built in run 15                             50.6
Without timing (-no_timing)                    27.6
-useful_skew 0 -may_skew 0                     51.0
Evened out afterwards (repair_clock_tree)      47.1
Spare flip-flops off the tree while it grows   108.8
=============================================  ==========

The partitions' trees are now built without timing. The slice's own
skew is 27.1 ps at SS in flat timing, setup's 11.7 ps, and the slice's
worst setup slack is +66.6 ps at sign-off.

clk_fabric and the top's spares
===============================

clk_fabric's skew rose from 4.7 to 18.2 ps in release 1.2. Its five
latest flip-flops were spares, 161.2 to 170.5 ps against 151.1 to
161.9 ps for the rest, because the top's clusters were placed after the
tree and their flip-flops joined the finished tree's leaves, far from
the leaf buffers. Joining the leaf whose buffer is nearest still left
them 15 ps late (clk_fabric 25.8 ps). The top's clusters are now placed
after the port buffers but ahead of the tree, which takes the spare
flip-flops as ordinary sinks: clk_fabric 7.1 ps, and check_spares still
finds every cell within 25 um of a cluster.

The top's tree and the flat skew
================================

The flat clk_core skew was 77.5 ps in release 1.2. Built without timing,
the top's own flip-flops came out at 594 to 633 ps on the tree's
estimate but 550 to 625 ps once extracted, and the flat skew was 75 to
103 ps over four builds that differed in nothing that touched the tree.
The estimate of the strip's clock wires is up to 45 ps off the
extraction, so no setting of the builder could bound it. A timed top
tree (as in release 1.2) gave 99.1 ps with the rebuilt partitions, and
repair_clock_tree on the routed top kept no round (skew 114.0 to
108.0 ps by its own count, setup slack -8.5 ps in one undone round).

The top now balances its clock on extracted wires in the route step:
every leaf of its own flip-flops and every partition's clock pin, taken
with the mean arrival of its partition's registers, that comes more
than 12 ps before the latest gets BUFx4 cells ahead of its loads. The
repair that follows moved leaves by up to 14 ps (flat skew 63.9 ps,
which the new limit of 60 ps fails), so the balance is taken a second
time on the repaired, rerouted level.

=============================  ===========  ===========  ===========
Top build                      Top's own    Flat         clk_fabric
                               (ps)         clk_core     (ps)
=============================  ===========  ===========  ===========
Release 1.2 (run 15)           52.4         77.5         18.2
Without timing                 75.4         79.0         7.5
Balanced once                  49.8         52.2         7.1
Balanced once, repair at 60    49.2         63.9         7.1
ps
Balanced twice                 28.4         49.2         7.1
=============================  ===========  ===========  ===========

The top's setup slack
=====================

The balanced top met setup by only +6.2 ps, on the record bus into
slice 1 (u_broadcast.broadcast_data[21] to u_slice1/rec_data[21]). Its
global routes read the strip about 280 ps worse than the extraction
(-274.4 ps before repair, +6.2 ps after the extracted repair), so the
repair on global routes cannot leave a margin there. The repair on
extracted wires now aims 60 ps past the clock at the top: +40.0 ps,
with hold +18.6 ps at FF. That is still short of release 1.2's
+98.4 ps; two hold buffers that hold repair put on the shared branch of
that bus bit stand on the path, and the top now has 2,613 hold buffers
against 1,267.

SLVT at the top
===============

3,375 of the top's 4,204 SLVT cells in run 15 were slew repair buffers
on the strip (BUFx2 and BUFx3). Barring SLVT buffers from repair took
the top from 17,258 to 20,740 cells and its slack to +28.2 ps, so that
was dropped. Once routed, an SLVT cell whose paths keep 40 ps of setup
slack at SS now takes the LVT cell of the same footprint, one at a time,
and is kept only while they do. The top's SLVT share is 3.7%.

ECO
===

The base slice's repair put a buffer on ts_cull_ok's net that serves
both the cull and the replace term, and a hold buffer towards the scan
chain::

    ECO FAIL rebuffer1084 on cull_ok reaches cull, replace
    ECO FAIL hold6457 on cull_ok reaches other

The ECO script now looks through a buffer that serves both terms and
takes the terms' gates from its output, and leaves loads that reach only
the scan chain. The change stays metal-only: 0 cells added, removed,
moved or resized, 10 nets rerouted (2 tie nets), TS loop slack +123.9 ps
before and after.

Checks
======

make checks passed on the last build (scan shift through all 12 chains,
four-state, SLVT share, flat timing in func and shift with the new skew
limits, floorplan and spare checks of every level). The slice and setup
sign-off runs of this build passed every check but record, whose figures
release 1.2 had set (power 30.02 against 37.21 mW, synthesized cells
11,575 against 11,812 in the slice), and were run again with --record.
