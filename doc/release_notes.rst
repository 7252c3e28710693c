===============================
Genet-BIN Release Notes
===============================

.. sectnum::

Release 2.1
===========

Release 2.1 sizes the partitions again from their routed cell area, at
the 1.0 GHz grade of release 2.0, on the same 650 x 130 um die, pins'
edges and ranges, memories, clocks, registers, cycle behaviour and
function. Release 2.0 met the specification's utilization only through
a band of 4 points judged at placement; at the routed level its slice
read 62.9% and setup 62.3%. Release 2.1 is made from commit be61a10 and
signed off by run 25, one ``make signoff`` of that commit from a clean
checkout under the release bars. No RTL changed. The changes are listed
below, each with its reason (runs/24_outline_trial.rst).

====================================  ==========================================================================
Change                                Reason
====================================  ==========================================================================
Scan chains regrouped by clock leaf   Chains stitched by location before the tree joined flip-flops of
once the tree is built                different leaves, and shift-mode hold took 3,532 of the slice's 4,120 hold
                                      buffers; links across leaves fell from 3,325 to 319 in the slice.
Delay cells for hold repair only      HB1xp67 gives more delay for its area than BUFx2.
Slice 97.44 um high (43 band rows),   Sized from the routed cell area inside the die-area goals; at 98.496 um
setup 109.296 um (27 more rows)       the slice met 52% but broke its goal, and a taller setup overflowed the
                                      strip under it at global route.
Utilization judged at the routed      The specification's utilization counts clock cells and buffers, which
level within 1 point                  placement lacks; CI holds placement 3 points lower, within 1.5.
Setup's spares reach 18 um, the       With fewer hold buffers the spare shares moved: setup to 1.16%, the
top's clusters without XOR and AO22   top to 2.20%; now 1.29% and 1.66%.
The ECO script counts no scan input   Chains grouped by leaf can join a term's register to a neighbour's scan
as a term's load                      input.
make area-report, make clock-leaves   The routed cell area by group, and each level's earliest and latest
                                      clock leaves.
====================================  ==========================================================================

The chip team must take the new layouts, abstracts and timing views of
every level. The block's outline, pin edges and layers stay; the
triangle pins moved 0.192 um west and the bin pins 20.352 um west
(doc/integration.rst). Release 2.0 (commit 20245d8) stays buildable
from its commit.

Targets of release 2.1
----------------------

The main figures of run 25 are listed below, with release 2.0's.

=======================================  ===========================  ==================================  ===========================
Target                                   Specification                Run 25                              Run 23
=======================================  ===========================  ==================================  ===========================
Block power at TT on the workload        at most 165 mW               142.7 mW                            143.3 mW
Level power, slice / setup / top's own   35 / 20 / 5 mW (budget)      31.3 / 13.2 / 4.2 mW                31.5 / 13.3 / 4.2 mW
Core clock, setup slack at SS            1.000 ns, slack >= 0         slice +40.1, setup +26.3,           +36.2, +43.5, +40.5 ps
                                                                      top +23.6 ps
Hold slack at SS, TT and FF              >= 0                         slice +14.4, setup +12.1,           +13.4, +11.8, +15.5 ps
                                                                      top +16.9 ps
Flat timing, func                        slack >= 0                   +21.1 ps (SS), hold +12.4 ps (FF)   +37.5, +11.9 ps
Flat timing, shift                       slack >= 0                   +424.8 ps (SS), hold +13.9 ps (FF)  +263.4, +13.9 ps
Flat clk_core skew over the flip-flops   <= 60 ps                     38.6 ps, 613.1 to 651.7 ps          49.0 ps, 556.3 to 605.2 ps
Flat clk_fabric skew                     <= 10 ps                     11.8 ps, missed                     8.0 ps
TS loop slack at SS, base and ECO        >= 80 ps                     +81.9 / +81.7 ps                    +133.5 ps
Die area, slice / setup                  <= 13,100 / 6,900 um²        13,091 / 6,893 um²                  12,762 / 6,433 um²
Utilization at the routed level,         52% / 54%, +/- 1 point       54.0% / 56.0%, missed               62.9% / 62.3%
slice / setup
Cell area routed, slice / setup          none                         2,801 / 3,274 um²                   3,058 / 3,363 um²
Hold buffers, slice / setup / top        none                         725 / 920 / 891                     4,120 / 2,077 / 2,420
SLVT share                               at most 25% per level        15.5 / 13.5 / 0.5%                  12.4 / 17.7 / 0.3%
Static IR drop                           1.5% per level, 3% summed    0.73 / 0.33 / 0.28%, sum 1.01%      0.84 / 0.23 / 0.28%, 1.12%
Spare cells, slice / setup / top         1% to 2%, within 25 um       1.78 / 1.29 / 1.66%, 24.4 um        1.34 / 1.00 / 1.95%, 21.3 um
Throughput, workload / peak              >= 3.2 / 4 at peak           3.824 / 3.992                       3.824 / 3.992
ECO: cells changed, nets rewired         metal-only                   0, 10                               0, 8
=======================================  ===========================  ==================================  ===========================

Known weaknesses of release 2.1
-------------------------------

Two items stand open and one check misses:

- The slice's utilization is 54.0% and setup's 56.0% at the routed
  level (pending list). The slice is limited by its die-area goal, which
  the specification took from the placed cell area; setup by the strip
  under it and the north margin, which the west column's nets and the
  record bus need.
- The flat clk_fabric flip-flop skew is 11.8 ps against 10 ps: two spare
  flip-flops alone on leaves and the reset synchronizers' leaf come
  before the AHB read gate's branch, and the post-route balance's
  shortest step, 18.6 ps, cannot close 11.8 ps. The flat timing check of
  make checks and make checks-eco fails on it.

Those of release 2.0 still hold, except that setup's and the top's
spare shares now lie inside their range, and:

- The TS loop keeps 81.9 ps at SS, 1.9 ps over the ECO's reserve.
- The flat clk_core insertion is 613.1 to 651.7 ps, 46 ps later than
  in release 2.0.
- Setup's own slack fell to +26.3 ps (+43.5 ps in release 2.0) and the
  flat setup arithmetic class to +21.1 ps.

Release 2.0
===========

Release 2.0 is the 1.0 GHz speed grade of the block: clk_core at
1.000 ns at SS, 0.63 V, 100 C, with the floorplan, pins, memories,
registers, cycle behaviour and function of release 1.3.1. Releases up to
1.3.1 are the 900 MHz grade. The crossings' and asynchronous resets'
bound falls from 1.0 to 0.9 ns, under one clk_core cycle. Every other
target of release 1.3.1 is kept. Release 2.0 is made from commit
20245d8 and signed off by run 23, one ``make signoff`` of that commit
from a clean checkout under the release bars. No RTL changed. The
changes are listed below, each with its reason (runs/21_speed_grade_trial.rst,
runs/22_speed_grade_closure.rst).

====================================  ==========================================================================
Change                                Reason
====================================  ==========================================================================
clk_core at 1.000 ns in every         The chip team's faster part. Every level is synthesized and repaired at
level's constraints and views         the new clock.
The slices are placed in the order    The floorplan script sorted the instance objects, whose order follows
of their names                        memory; the first 1.0 ns netlist put u_slice0 at the east end (record bus
                                      -7.5 ps). The floorplan check now holds every partition's place.
Setup's tri\_ input budget 0.575 ns   The top's input and hold buffers take 74 ps at SS, against the 20 ps that
                                      the budget allowed; the triangle link failed by 16.4 ps at the top.
clk_fabric balanced on extracted      Its read-gated branch came 20 ps after the other leaves, against a 10 ps
wires, with finer steps               limit; a step may take a BUFx8 or BUFx12 where a copy of the driver
                                      overshoots.
Setup synthesized without RVT         At 1.0 ns synthesis built faster adders and setup placed at 59.1%, over
cells, fan-out limit 48               its band's 58%; it now places at 57.9%.
Spare clusters reach the top's pins   Routing repair put buffers on the south edge up to 27.9 um from a
and lowest row from their places      cluster, over the 25 um of the plan.
Probe bench: every memory's clock     The memory clock gate mutants change only power; they are now caught by
against its enable                    the probe bench.
====================================  ==========================================================================

The chip team must take the new layouts and timing views of every
level, at 1.0 GHz. Release 1.3.1 (commit 608ef0a) stays the signed-off
900 MHz release and stays buildable from its commit.

Targets of release 2.0
----------------------

The main figures of run 23 are listed below, with release 1.3.1's.

=======================================  ===========================  ==================================  ===========================
Target                                   Specification                Run 23                              Run 20 (1.111 ns)
=======================================  ===========================  ==================================  ===========================
Block power at TT on the workload        at most 165 mW               143.3 mW at 1.0 GHz                 137.1 mW at 900 MHz
Level power, slice / setup / top's own   35 / 20 / 5 mW (budget)      31.5 / 13.3 / 4.2 mW                30.0 / 12.3 / 4.8 mW
Core clock, setup slack at SS            1.000 ns, slack >= 0         slice +36.2, setup +43.5,           +66.6, +56.4, +34.3 ps
                                                                      top +40.5 ps                        at 1.111 ns
Hold slack at SS, TT and FF              >= 0                         slice +13.4, setup +11.8,           +14.5, +13.0, +14.3 ps
                                                                      top +15.5 ps
Flat timing, func                        slack >= 0                   +37.5 ps (SS), hold +11.9 ps (FF)   +12.4, +13.2 ps
Flat timing, shift                       slack >= 0                   +263.4 ps (SS), hold +13.9 ps (FF)  +496.7, +16.9 ps
Flat clk_core skew over the flip-flops   <= 60 ps                     49.0 ps, 556.3 to 605.2 ps          33.8 ps, 576.2 to 610.1 ps
Flat clk_fabric skew                     <= 10 ps                     8.0 ps                              7.1 ps
TS loop slack at SS, base and ECO        >= 80 ps                     +133.5 ps                           +123.9 ps
Utilization, slice / setup               52% / 54%, +/- 4 points      54.0% / 57.9%                       52.6% / 57.9%
SLVT share                               at most 25% per level        12.4 / 17.7 / 0.3%                  8.3 / 9.1 / 3.4%
Static IR drop                           1.5% per level, 3% summed    0.84 / 0.23 / 0.28%, sum 1.12%      0.65 / 0.40 / 0.26%, 0.91%
Spare cells, slice / setup / top         1% to 2%, within 25 um       1.34 / 1.00 / 1.95%, 21.3 um        1.37 / 1.03 / 1.45%, 24.8 um
Throughput, workload / peak              >= 3.2 / 3.9                 3.824 / 3.992                       3.820 / 3.992
ECO: cells changed, nets rewired         metal-only                   0, 8                                0, 10
=======================================  ===========================  ==================================  ===========================

Known weaknesses of release 2.0
-------------------------------

Nothing stands open in the pending lists. Those of release 1.3.1 still
hold, except that the memory clock gate mutants are now caught by the
probe bench and the flat insertion is 605.2 ps, and:

- Setup's utilization is 57.9%, 0.1 point inside its band, and its
  spare share 1.00%, at the bottom of the plan's range; the top's spare
  share is 1.95%, near its top. A later change that adds cells to setup
  or removes them from the top needs its area and spares recounted.
- Setup's SLVT share rose to 17.7% (9.1% in release 1.3.1), within the 25% limit, and its
  leakage with it.
- The slice's own clock skew is 31.0 ps and setup's 20.7 ps, against
  27.1 and 11.7 ps, and the flat clk_core skew 49.0 ps against 33.8 ps;
  the rise was not traced.
- The slice's IR drop is 0.84% against 0.65% at 900 MHz, as its current
  rose with the clock.

Release 1.3.1
=============

Release 1.3.1 replaces release 1.3 for chip integration. It takes back
most of the clock insertion that release 1.3 gave away: the block's
flip-flops are clocked at 576.2 to 610.1 ps at SS, against 627.2 to
676.3 ps in release 1.3, with 33.8 ps of skew against 49.2 ps. It is
made from commit 608ef0a and signed off by run 20, one ``make signoff``
of that commit from a clean checkout under the release bars. Only the
top's layout changed: its RTL, ports, registers, function, constraints
and the partitions' layouts equal release 1.3's. The changes are listed
below, each with its reason (runs/18_clock_insertion.rst).

====================================  ==========================================================================
Change                                Reason
====================================  ==========================================================================
The top's late clock gates and        The tree builder, without timing, reached the gates in the strip's east
partition pins hang from earlier      part two or three stages deeper than the partitions' pins, and the
tree nets on extracted wires, two or  balance held every other leaf back to the gates' registers (616.8 ps
more behind a tap buffer, in two      before it, 591.1 ps now).
rounds
A balance step that passes the        Steps of 26 to 40 ps had passed the latest, and the second balance then
latest by more than 6 ps is taken     aimed 24 ps later than the first.
back
Each balance step copies the cell     A BUFx4 took over all of a leaf's loads: the first release build of this
that drives the leaf's loads          flow (run 19) failed the clock slew check at TT with 60.186 ps on three
                                      flip-flops; release 1.3 was within 2 ps of the limit.
====================================  ==========================================================================

The chip team must take the new layout and timing views of the top;
the partitions' equal release 1.3's.

Targets of release 1.3.1
------------------------

The main figures of run 20 are listed below, with release 1.3's.

=======================================  ===========================  ==================================  ===========================
Target                                   Specification                Run 20                              Run 17
=======================================  ===========================  ==================================  ===========================
Block power at TT on the workload        at most 165 mW               137.1 mW                            137.4 mW
Level power, slice / setup / top's own   35 / 20 / 5 mW (budget)      30.0 / 12.3 / 4.8 mW                30.0 / 12.3 / 5.02 mW
Core clock, setup slack at SS            1.111 ns, slack >= 0         slice +66.6, setup +56.4,           top +34.6 ps
                                                                      top +34.3 ps
Hold slack at SS, TT and FF              >= 0                         slice +14.5, setup +13.0,           top +16.7 ps
                                                                      top +14.3 ps
Flat timing, func                        slack >= 0                   +12.4 ps (SS), hold +13.2 ps (FF)   +16.4, +13.2 ps
Flat timing, shift                       slack >= 0                   +496.7 ps (SS), hold +16.9 ps (FF)  +497.7, +20.7 ps
Flat clk_core skew over the flip-flops   <= 60 ps                     33.8 ps                             49.2 ps
Flat clk_fabric skew                     <= 10 ps                     7.1 ps                              7.1 ps
Flat clk_core insertion at SS            <= 599.5 ps (release 1.2)    576.2 to 610.1 ps, missed by        627.2 to 676.3 ps
                                                                      10.6 ps
Top's clock tree cells, power            none                         547 cells, 1.36 mW                  810 cells, 1.62 mW
SLVT share                               at most 25% (top aim 20%)    slice 8.3%, setup 9.1%, top 3.4%    top 3.7%
Static IR drop                           1.5% per level, 3% summed    as release 1.3; top 0.26%           top 0.26%
Spare cells, top                         1% to 2%, within 25 um       1.45%, farthest 24.8 um             1.43%, 24.8 um
=======================================  ===========================  ==================================  ===========================

Known weaknesses of release 1.3.1
---------------------------------

Nothing stands open in the pending lists. Those of release 1.3 still
hold, except that the top's own power is now within its share, and:

- The flat clk_core insertion ends at 610.1 ps, 10.6 ps after release
  1.2's latest flip-flop. Five lane FIFO clock gates in the strip's east
  part found no earlier tree net within 80 um; a trunk that reaches
  that part two stages earlier is the next step.
- The top's setup slack is +34.3 ps and its hold slack +14.3 ps at FF,
  against +34.6 and +16.7 ps in release 1.3.

Release 1.3
===========

Release 1.3 replaced release 1.2 for chip integration. It is a power
recovery: the block draws 137.4 mW at TT on the workload, against
175.9 mW in release 1.2 and the specification's 165 mW. It is made
from commit db28a17 and signed off by run 17, one ``make signoff`` of
that commit from a clean checkout under the release bars. Its ports,
registers, cycle behavior, function and constraints equal release
1.2's. The changes are listed below, each with its reason.

====================================  ==========================================================================
Change                                Reason
====================================  ==========================================================================
Each memory's clock pin behind a      The macros' Liberty charges every clock edge, enabled or not: 72.6 mW of
clock gate of its own, enabled by     the block's 175.9 mW. The memories are enabled in half the cycles or
the memory's own enable               fewer. Saving 7.20 mW a slice and 11.35 mW in setup (plan 7.30, 11.40).
Partition trees built without         The timed build spent skew on purpose between gated branches; the
timing                                slice's own skew falls from 48.4 to 27.1 ps.
The top's spare clusters placed       Spare flip-flops joined to the finished tree came up to 19 ps late;
ahead of its tree                     clk_fabric's skew falls from 18.2 to 7.1 ps.
The top's clock balanced on           The tree's estimates along the strip are up to 45 ps off the extraction;
extracted wires, twice                the flat clk_core skew falls from 77.5 to 49.2 ps.
SLVT cells with 40 ps of slack take   3,375 of the top's 4,204 SLVT cells were slew repair buffers with slack;
LVT at the top once routed            the top's SLVT share falls from 24.4% to 3.7%.
The top's repair on extracted wires   Its global routes read the strip 280 ps worse than extraction, which left
aims 60 ps past the clock             the balanced top at +6.2 ps of setup slack; it is +34.6 ps at sign-off.
Flat skew limits lowered to 60 and    So that a later release cannot give the margins away unseen.
10 ps
The ECO looks through a buffer        The base's repair put one buffer on ts_cull_ok for both terms; the change
shared by both of its terms           stays metal-only.
====================================  ==========================================================================

The chip team must take the new layouts and timing views of every
level. The clock insertion of the block is later than in release 1.2
(see the weaknesses below). Release 1.2 (commit 3577ed2) stays
buildable from its commit.

Targets of release 1.3
----------------------

The main figures of run 17 are listed below, with release 1.2's.

=======================================  ===========================  ==================================  ===========================
Target                                   Specification                Run 17                              Run 15
=======================================  ===========================  ==================================  ===========================
Block power at TT on the workload        at most 165 mW               137.4 mW                            175.9 mW
Level power, slice / setup / top's own   35 / 20 / 5 mW (budget)      30.0 / 12.3 / 5.0 mW                37.2 / 23.6 / 3.4 mW
Core clock, setup slack at SS            1.111 ns, slack >= 0         slice +66.6, setup +56.4,           +74.8, +40.1, +98.4 ps
                                                                      top +34.6 ps
Hold slack at SS, TT and FF              >= 0                         slice +14.5, setup +13.0,           +13.2, +12.8, +15.3 ps
                                                                      top +16.7 ps
Flat timing, func                        slack >= 0                   +16.4 ps (SS), hold +13.2 ps (FF)   +32.7, +12.9 ps
Flat clk_core skew over the flip-flops   <= 60 ps (was 80)            49.2 ps                             77.5 ps
Slice's own flip-flop skew               <= 30 ps (release aim)       27.1 ps                             48.4 ps
Flat clk_fabric skew                     <= 10 ps (was 21.4)          7.1 ps                              18.2 ps
Flat clk_core insertion at SS            <= 618.6 ps (release 1.0)    627.2 to 676.3 ps, missed           522.0 to 599.5 ps
SLVT share                               at most 25% (top aim 20%)    slice 8.3%, setup 9.1%, top 3.7%    7.1, 7.8, 24.4%
Static IR drop                           1.5% per level, 3% summed    slice 0.65%, setup 0.40%, top       0.64%, 0.52%, 0.33%
                                                                      0.26%; worst sum 0.91%              (sum 0.97%)
Throughput, workload and peak            3.2 and 3.9                  3.820 and 3.992                     3.820, 3.992
Spare cells                              1% to 2%, within 25 um       1.37%, 1.03%, 1.43%; farthest       1.76%, 1.10%, 1.69%
                                                                      20.7, 19.2, 24.8 um
ECO, cells added, removed, moved or      0 (metal-only)               0; 10 nets rerouted (2 tie nets);   0; 9 nets
resized                                                               TS loop +123.9 ps before and after
=======================================  ===========================  ==================================  ===========================

Known weaknesses of release 1.3
-------------------------------

Nothing stands open in the pending lists. Those of release 1.2 still
hold unless listed as fixed above, and the items below are new.

- The flat clk_core insertion at SS is 627.2 to 676.3 ps, over the
  618.6 ps that releases 1.0 to 1.2 kept. The balance on extracted
  wires delays every early leaf and partition pin to the latest group,
  and the partitions' trees built without timing are about 15 ps
  deeper. A balance aimed below the latest group, with its late leaves
  fed from earlier tree nets, is the next step.
- The top's setup slack is +34.6 ps, against +98.4 ps in release 1.2,
  and its own power rose from 3.4 to 5.0 mW: it has 22,544 placed cells
  against 17,258, 573 clock balance buffers and 2,613 hold buffers
  against 1,267, from the balance and the repair at 60 ps.
- A memory clock gate's enable held at 1 alone changes power and nothing
  that any bench sees. With the testbench fixed for this release, no
  assertion was added (tests/mutants/README.rst).
- Power and its saving rest on the macros' typical-only Liberty views,
  so they are estimates.

Release 1.2
===========

Release 1.2 replaced release 1.1 for chip integration. It is made from
commit 3577ed2 and signed off by run 15, one ``make signoff`` of that
commit from a clean checkout under the release bars, which gave SIGNOFF
PASS at all five configurations and passed the project's own checks on
both hierarchies. ``make handoff`` of the same checkout built the views
of both revisions. Its ports, registers, function, constraints, clocks
and interface timing equal release 1.1's. The changes are listed below,
each with its reason.

====================================  ==========================================================================
Change                                Reason
====================================  ==========================================================================
Spare-cell clusters in every level:   A late fix of function should cost the metal and via masks only. Every
22 in the slice, 18 in setup, 41 at   standard cell lies within 25 um of a cluster (at most 20.0, 19.6 and
the top, 1.1% to 1.8% of the cells    24.4 um), which the TS loop's slack allows for one added gate level.
The functional ECO is wired into      Release 1.1 added four cells and legalized them, an all-layer change.
four spares of the finished slice     Now no cell is added, removed, moved or resized, fill included, and the
                                      revision's sign-off keeps the base layers.
A placement blockage over the north   Repair strung the buffers of a long strip net along those rows, beyond
margin east of setup                  the reach of any cluster. The rows served no unit.
The scan checks take a spare flip-    A spare that a change wires must join a chain; only unused ones, with D,
flop off the chains only while its    SI and SE tied, stay off.
D, SI and SE sit on its tie cell
====================================  ==========================================================================

The chip team must take the new layouts and timing views of every
level. Releases 1.1 (commit 283f057) and 1.0 (commit 9516cba) stay
buildable from their commits.

Targets of release 1.2
----------------------

Every target of the specification is met at every level in both
revisions. The main figures of run 15 are listed below.

=======================================  ===========================  ==========================================
Target                                   Specification                Run 15
=======================================  ===========================  ==========================================
Core clock, setup slack at SS            1.111 ns, slack >= 0         slice +74.8, setup +40.1, top +98.4 ps
Hold slack at SS, TT and FF              >= 0                         slice +13.2, setup +12.8, top +15.3 ps
Flat timing of the hierarchy, func       slack >= 0                   setup +32.7 ps (SS), hold +12.9 ps (FF)
Flat clk_core skew over the flip-flops   <= 80 ps, insertion          77.5 ps, 522.0 to 599.5 ps
                                         <= 618.6 ps, at SS
Static IR drop, share per level          1.5%, 3% summed              slice 0.64%, setup 0.52%, top 0.33%;
                                                                      worst sum 0.97%
SLVT share                               at most 25% per level        slice 7.1%, setup 7.8%, top 24.4%
Spare cells (plan)                       1% to 2%, every cell within  1.76%, 1.10%, 1.69% (taps included);
                                         25 um of a cluster           farthest 20.0, 19.6, 24.4 um
ECO, cells added, removed, moved or      0 (metal-only)               0, 0, 0, 0; 9 nets rewired, M1 to M6
resized
=======================================  ===========================  ==========================================

Known weaknesses of release 1.2
-------------------------------

Nothing stands open in the pending lists. Those of release 1.1 still
hold, and the items below are new.

- The flat clk_core skew over the flip-flops rose from 59.9 to 77.5 ps,
  against the limit of 80 ps, and the slice's own from 26.9 to 48.4 ps,
  between the gated branches of the record queue and the output FIFO.
  clk_fabric's rose from 4.7 to 18.2 ps, against 21.4 ps. The cause
  was not traced further.
- The top's SLVT share rose from 19.5% to 24.4%, close to the limit of
  25%, and the slacks of setup (-9.6 ps) and the top (-22.9 ps) fell.
- The top's clusters are lean (eight cells), so an AND, OR, XNOR or a
  buffer there takes two spares. The top's spare flip-flops joined
  leaves of its finished tree rather than being balanced by the tree
  builder.
- A rewired spare input takes a pin off its cluster's shared tie net, so
  that net's wiring is routed again with the change.
- The spare share counts taps with the placed cells; without taps it
  is 1.95%, 1.18% and 1.90%.

Release 1.1
===========

Release 1.1 replaces release 1.0 for chip integration. It is made from
commit 283f057 and signed off by run 13, one ``make signoff`` of
that commit from a clean checkout under the release bars, which gave
SIGNOFF PASS at all five configurations and passed the project's own
checks on both hierarchies. ``make handoff`` of the same checkout built
the views of both revisions. Its ports, registers, function and
interface timing equal release 1.0's. The changes are listed below,
each with its reason.

====================================  ==========================================================================
Change                                Reason
====================================  ==========================================================================
The top's clock tree balances each    The tree balanced on the partitions' latest registers, so the top's own
partition pin on the mean arrival     registers were clocked after nearly all of theirs and the flat insertion
of the partition's flip-flops, and    reached 618.6 ps. The means of the levels now lie within 17 ps and the
its trunk is built of BUFx12          largest insertion is 593.2 ps.
Setup's register files have a macro   Setup's drop (1.48%) and the top's (1.47%) added to 2.95% against the 3%
grid, and the top's M7 straps stand   budget. They are now 0.52% and 0.33%, and the worst sum is 1.19%, in a
astride every partition               slice.
Setup's multipliers and multi-        388 compare points of setup's RTL proof rested on random simulation.
operand sums are written as radix-4   Every point is now proved, at 5.9% more cell area in setup.
rows and carry-save adders
Five bench tests, a probe check of    Five mutants survived in setup and the slice's survivor rested on a prose
the divider's clock gates, and an     argument. The sign-off now catches all but one of setup's and the one
equivalence proof of the slice's      that the written-out multipliers added at the top, and the slice's is
surviving mutant                      proved equivalent.
The M7 supply straps                  55 a supply at 11.88 um pitch, in place of 60 at 10.8 um (doc/integration.rst)
====================================  ==========================================================================

The chip team must take the new supply strap positions and the new
timing views. Release 1.0 stays buildable from commit 9516cba.

Targets of release 1.1
----------------------

Every target of the specification is met at every level in both
revisions. The main figures of run 13 are listed below.

=======================================  ===========================  ==========================================
Target                                   Specification                Run 13
=======================================  ===========================  ==========================================
Core clock, setup slack at SS            1.111 ns, slack >= 0         slice +79.0, setup +49.7, top +121.3 ps
Hold slack at SS, TT and FF              >= 0                         slice +11.5, setup +12.5, top +15.6 ps
Flat timing of the hierarchy, func       slack >= 0                   setup +40.8 ps (SS), hold +12.5 ps (FF)
Flat clk_core skew over the flip-flops   <= 80 ps, insertion          59.9 ps, 533.4 to 593.2 ps
                                         <= 618.6 ps, at SS
Throughput, workload and peak            3.2 and 3.9 tile tests       3.820 and 3.992
Static IR drop, share per level          1.5%, 3% summed              slice 0.86%, setup 0.52%, top 0.33%;
                                                                      worst sum 1.19%
RTL proof                                every compare point          proved at every level
SLVT share                               at most 25% per level        slice 6.9%, setup 9.4%, top 19.5%
Scan                                     full                         12 chains, every flop but the four reset
                                                                      synchronizer flops
Mutants caught                           26 of 30, 14 of 20           top 29 and 19, setup 30 and 19, slice 29
                                                                      and 20
ECO, slice cells added or moved          at most 2%                   4 added, 0 moved (0.02%)
=======================================  ===========================  ==========================================

Known weaknesses of release 1.1
-------------------------------

Nothing stands open in the pending lists. The items below pass every
check or lie outside what the checks judge. Those of release 1.0 that
release 1.1 does not change still hold (its list below).

- The top's mutants 29 (a score macro's enable held at 1) and 105, and
  setup's 97 (a divider clock gate held open), are caught by the probe
  bench only, which runs in CI and make bench, not under the sign-off
  command.
- The slice's surviving mutant is proved equivalent by make
  mutant-proofs under the stated assumption that the first record after
  every reset is a clear; the proof takes about 30 minutes and runs
  outside CI.
- The flat flip-flop skew of clk_core rose from 49.6 to 59.9 ps, since
  slices 0 and 1 receive the clock 13 ps after slice 2. Measured from
  the early arrival of the first to the late arrival of the last
  flip-flop, which adds the 5% derate on the whole insertion, the
  spreads are 120.5 ps for clk_core and 23.0 ps for clk_fabric (21.4 ps
  in release 1.0).
- The lower drops rest on the sign-off's analysis, which draws a macro's
  or a partition's current at the middle of its supply pins; the grid
  changes put straps over those points. The SRAM power is still an
  estimate.

Release 1.0
===========

Release 1.0 is the first hand-off of Genet-BIN to chip integration, as
one hard block, genet_bin, in two revisions. It is made from commit
9516cba and signed off by run 11, one ``make signoff`` of that
commit from a clean checkout, which gave SIGNOFF PASS under the
release bars at all five configurations and passed the project's own
checks on both hierarchies. ``make handoff`` of the same checkout built
the views of both revisions.

Contents of release 1.0
-----------------------

Both revisions hold the items below.

========================  ==========================================================================
Item                      Content
========================  ==========================================================================
RTL                       genet_bin, genet_setup and genet_slice, SystemVerilog, with own models of
                          the three SRAM macros
Layout                    the top level with one setup partition and four placements of one slice
                          partition, 27 SRAM macros, 650 x 130 um, routed on M1 to M7
Views                     GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of every level
Verification              the reference model, the top-level testbench and its probe bench, the two
                          protocol models, and the project's own checks
Documents                 specification, interface, implementation, integration notes, design review
                          and checks, with the run records
========================  ==========================================================================

The base revision ignores the two triangle flags, and the driver turns
culling off for draws that must not cull or store. The functional ECO
revision gates the slice's cull and replace terms by the flags: a
no_cull triangle is never culled, and a no_store triangle, or one that
a stored occluder hides, is never stored. The ECO adds four cells to
the routed slice and changes nothing else. Its ports, registers and
abstract equal the base revision's.

Targets of release 1.0
----------------------

Every target of the specification is met at every level in both
revisions. The main figures of run 11 are listed below.

=======================================  ===========================  ==========================================
Target                                   Specification                Run 11
=======================================  ===========================  ==========================================
Core clock, setup slack at SS            1.111 ns, slack >= 0         slice +79.0, setup +50.3, top +88.4 ps
Hold slack at SS, TT and FF              >= 0                         slice +11.5, setup +12.5, top +15.6 ps
Flat timing of the hierarchy, func       slack >= 0                   setup +39.3 ps (SS), hold +12.6 ps (FF)
Throughput, workload and peak            3.2 and 3.9 tile tests       3.820 and 3.992
Static IR drop, share per level          1.5%                         slice 0.86%, setup 1.48%, top 1.47%
SLVT share                               at most 25% per level        slice 6.9%, setup 14.0%, top 19.2%
Scan                                     full                         12 chains, every flop but the four reset
                                                                      synchronizer flops
Clock ratio                              asynchronous clocks          any ratio, benched at 1.111, 2.5, 4.1 and
                                                                      25 ns against 2.5 ns
ECO, slice cells added or moved          at most 2%                   4 added, 0 moved (0.02%)
=======================================  ===========================  ==========================================

Known weaknesses and unchecked items of release 1.0
---------------------------------------------------

Nothing stands open in the pending lists. The items below pass every
check or lie outside what the checks judge, and each is listed with its
reason.

- Power, IR drop and every timing figure on an SRAM path rest on the
  macros' typical-only Liberty, so they are estimates.
- Two mutants of the top count as survivors in the sign-off's tally:
  a score macro's enable held at 1 and the control crossing's capture
  inverted for the frame width. The probe bench catches both, but it
  reaches inside the design, which the sign-off's flattened mutant runs
  cannot build, so it runs in CI and make bench only.
- The ECO revision's surviving mutant, the walker's first local index
  shifted by two, is argued equivalent in run 08's record, not shown by
  a test.
- The slice keeps one surviving mutant, the same walker index shift as
  the ECO revision's, argued equivalent. The setup partition keeps five
  (27 of 30 and 18 of 20 caught), within the sign-off's bars: two bits
  of the divider, a divider clock gate held open, the queue's room for
  a clear, and the queue's late read ignoring a stall, which the probe
  bench's queue check did not catch on a copy. The bench's listed
  misses give each.
- Setup's equivalence proof leaves 388 of its 11,212 compare points to
  20,000 random cycles, as the sign-off's note says. Equivalence is
  checked with scan_en at 0 only.
- The sign-off's DRC runs its deck on a sample of each die's windows
  (169 of 845 at the top) and does not judge the marker classes that
  stock blocks break too.
  ASAP7 has no LVS deck, so LVS traces metal and vias to the cells'
  pins without extracting devices.
- The hold registers of the crossings have no reset, by design, and
  their clock gates stay closed in reset, so the plan's rule that a
  gate opens in its domain's reset does not apply to them.
- After every fabric reset the crossings run a flush round trip of
  about three cycles of each clock, in which control writes are held
  and counter reads answer ERROR. A core reset shorter than about two
  clk_fabric cycles can pass without STATUS.core_in_reset rising.
- The partitions' Liberty views leave out path exceptions with -through
  or -to, so they may be tighter than the partitions. The flat timing
  of the hierarchy is the reference.
- The removal check at the AHB address-phase flip-flops rests on the
  0.1 ns minimum input delay of rst_fabric_n that the AHB-Lite budget
  gives.
