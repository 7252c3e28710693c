==============================
Genet-BIN Integration
==============================

.. sectnum::

Block
=====

Genet-BIN is delivered as one hard block, genet_bin, of 650 x 130 um in
ASAP7. It contains one setup partition (genet_setup, u_setup), four
slice partitions (genet_slice, u_slice0 to u_slice3) and 27 SRAM macros,
all inside the outline. It is delivered in two revisions, the base
revision and the functional ECO revision, with the same abstract and
ports. Both were signed off in run 25, the release 2.1 rebuild of every
level from a clean checkout of commit be61a10, with clk_core at
1.0 GHz, and every figure below comes from that run unless a section
names another source. Release 2.1 keeps release 2.0's outline, pin
edges, clocks and function; its partitions are taller (slice 97.44 um,
setup 109.296 um), so every level's layout, abstract and timing views
are new.

The chip sees two clocks, two resets, the triangle link on the north
edge, the bin link on the south edge, an AHB-Lite slave and twelve scan
chains on the west edge, and the supply straps on M7. Formats of the
triangle word, the bin word and the registers are those of the
specification. The protocols are those of the Genet-BIN Interface.

Abstract
========

Outline and pins
----------------

The abstract (genet_bin.lef) is a CLASS BLOCK macro of 650 x 130 um
with its origin at the south-west corner. Every signal pin is a shape
0.024 um wide and 0.084 um deep at the die edge. The pins of release 2.1's abstract
are listed below, x and y in um from the origin.

================================================  =====  =====  ================================
Pins                                              Edge   Layer  Position (um)
================================================  =====  =====  ================================
tri_data[185:0], tri_ready, tri_valid             north  M5     x 30.384 to 48.36
bin_data[111:0], bin_ready, bin_valid             south  M5     x 450.048 to 460.92
clk_core, rst_core_n                              west   M4     y 19.872 to 19.992
ahb\_* (all AHB-Lite pins), clk_fabric,           west   M4     y 28.032 to 38.808
rst_fabric_n, scan_en, scan_in[11:0],
scan_out[11:0]
================================================  =====  =====  ================================

The exact shape of every pin is in genet_bin.lef. The two revisions'
abstracts are identical. Against release 2.0's abstract the triangle
pins lie 0.192 um further west, above setup's own pins, which moved with
setup's taller outline, and the bin pins 20.352 um further west, where
the pin placer put them inside the east third; every pin keeps its edge and layer, and the other
pins keep their places. The table of release 2.0 gave the bin pins at
x 451.392 to 462.264 um, release 1.2's places; release 2.0's abstract
had them at x 470.4 to 481.272 um.

Layers and routing over the block
---------------------------------

The block owns M1 to M7 over its whole outline, and its abstract
obstructs those layers and the threshold-voltage implant layers from
(0, 0) to (650, 130). The partitions route on M1 to M6 and the top on
M1 to M7, crossing the partitions on M7 only. The chip may route over
the block on M8 and M9 only, and must reach every signal pin at the die
edge on the pin's own layer.

Supply pins
-----------

VDD and VSS are brought out as vertical straps on M7 over the whole
height of the block, one VSS and VDD pair astride the middle of each
partition. Each supply has 55 straps, listed below.

======  =======  ==========  =========================  ==========  =========================
Pin     Straps   Width (um)  y (um)                     Pitch (um)  x of the first and last
======  =======  ==========  =========================  ==========  =========================
VSS     55       0.544       0.261 to 129.609           11.88       7.592 and 649.112
VDD     54       0.544       0.261 to 129.609           11.88       8.392 and 638.032
VDD     1        0.544       11.823 to 129.609                      4.304
======  =======  ==========  =========================  ==========  =========================

The chip's grid must connect to every strap from M8. The block's IR
drop figures assume ideal supplies at these straps (section Power).

Clocks
======

Entry points and frequencies
----------------------------

clk_core enters on the west edge at y 19.872 um, at the south strip,
and its tree runs east along the strip to the partitions. clk_fabric
enters on the west edge at y 36.288 um, and its tree stays in the west
column, which holds the whole fabric domain. The two clocks are
asynchronous to each other. The supported clocks are listed below.

===========  ====================  ====================  =================================
Clock        func                  shift (scan_en 1)     Domain
===========  ====================  ====================  =================================
clk_core     1.0 GHz (1.000 ns)    100 MHz (10 ns)       partitions and the top's datapath
clk_fabric   400 MHz (2.5 ns)      100 MHz (10 ns)       AHB-Lite slave and register file
===========  ====================  ====================  =================================

Setup is met at SS (0.63 V, 100 C) and hold at SS, TT and FF, with
35 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation.

Either clock may run slower than listed, at any ratio of the two
periods with the reset order and lengths of section Resets, including
the equal periods of shift and a slow clk_core at bring-up. Only
levels cross between the domains, through two-flop synchronizers and
full request and acknowledge round trips, so a slower clock only
lengthens a transfer (the specification, section Resets). The bench
runs the control, clear and snapshot transfers and both resets with
clk_core at 1.0, 2.5, 4.1 and 25 ns against clk_fabric at 2.5 ns. Its
fabric resets last four clk_fabric cycles, which at 4.1 and 25 ns is
shorter than the minimum of section Resets.

Insertion delay
---------------

The chip balances each clock pin against the block's insertion delay.
The figures of release 2.1 (run 25) are listed below beside those of
releases 2.0 (run 23) and 1.3.1 (run 20). They come from the flat
timing of the whole hierarchy: the skew of each level's own flip-flops
and the arrival at the flip-flops of the whole block, on the late
arrival at SS.

==================================  ====================  ====================  ====================
Scope                               Release 1.3.1, run    Release 2.0, run 23   Release 2.1, run 25
                                    20 (ps)               (ps)                  (ps)
==================================  ====================  ====================  ====================
Slice, own skew                     27.1                  31.0                  26.9
Setup, own skew                     11.7                  20.7                  21.5
Top, own skew                       28.6                  25.9                  25.2
Flat, top's flip-flops, mean        594.1                 577.5                 625.7
Flat, u_setup, mean                 600.1                 583.2                 636.9
Flat, u_slice0 to 3, means          587.4 to 594.1        575.9 to 593.9        626.9 to 634.1
Flat, clk_core flip-flops           576.2 to 610.1, 33.8  556.3 to 605.2, 49.0  613.1 to 651.7, 38.6
Flat, clk_fabric flip-flops         129.1 to 136.2, 7.1   138.7 to 146.7, 8.0   128.8 to 140.6, 11.8
Flat, clk_core flip-flops, FF       351.6 to 393.2, 41.6  342.9 to 379.0, 36.1  374.6 to 402.9, 28.3
==================================  ====================  ====================  ====================

The limits are 60 ps of flip-flop skew for clk_core and 10 ps for
clk_fabric; release 2.1 misses the second by 1.8 ps (release notes,
section Known weaknesses of release 2.1). On the early arrival of the
first and the late arrival of the last flip-flop, which adds the 5%
derate on either side, the clk_core spread is 115.3 ps and the
clk_fabric spread 28.2 ps. The spare flip-flops are sinks of the trees
and count in these figures.

Clock gates and macro clock pins are clocked ahead of their registers
on purpose and are listed apart below, with their lead on the mean of
their level's flip-flops at SS (run 25). Each macro's clock pin sits
behind a clock gate of its own with a BUFx8 after it, and the macro
figures are those of the macro pins.

===================  =========  ========================
Sinks                Count      Lead, min / mean / max (ps)
===================  =========  ========================
top, clock gates     47         100.3 / 111.7 / 178.1
setup, clock gates   34         69.6 / 102.5 / 113.0
setup, macros        3          27.7 / 29.4 / 32.5
slice, clock gates   29 each    74.9 / 114.2 / 149.1
slice, macros        6 each     32.1 / 42.1 / 55.5
clk_fabric gates     3          55.9 / 76.3 / 87.5
===================  =========  ========================

The ECO revision's figures equal these.

Port budgets
------------

The port budgets are external delays against the mean clock arrival at
the block's registers. The reverse signal of each link has the link's
budget. They are listed below.

=============  ==========================  ==============================
Ports          Input delay min, max (ns)   Output delay max (ns)
=============  ==========================  ==============================
tri\_          0.05, 0.500                 0.500
bin\_          0.05, 0.445                 0.445
ahb\_          0.10, 1.100                 1.100
scan\_, shift  0.20, 4.000                 4.000
rst_fabric_n   0.10, 1.100                 -
=============  ==========================  ==============================

The hand-off SDC states each budget as a number against the clock
source, with the reference arrival of its corner added to an input
delay and taken from an output delay. rst_fabric_n takes the AHB-Lite
budget against clk_fabric, so its recovery and removal at the 14
address-phase flip-flops that it clears directly are timed. rst_core_n
reaches only its synchronizer and is bounded to 0.9 ns into the block,
without a hold check, like the paths between the two clocks.

Resets
======

rst_core_n and rst_fabric_n assert asynchronously and are released
through two-flop synchronizers in the top. rst_fabric_n is the bus's
HRESETn and must be released synchronously to clk_fabric, as AMBA
AHB-Lite requires. rst_core_n may be released at any time.

The reset sequence is as follows:

1. Both clocks run.
2. rst_core_n is held low for at least four clk_core cycles, and
   rst_fabric_n for at least four clk_fabric cycles and four clk_core
   cycles. At the clock periods listed, four clk_fabric cycles already
   span at least four clk_core cycles.
3. The resets are released in either order. While rst_fabric_n is low,
   rst_core_n may rise only after clk_fabric has risen at least once
   with rst_fabric_n low.
4. The register file leaves reset two clk_fabric cycles after
   rst_fabric_n rises. Once both resets have ended, it sends its control
   word with clear set, and tri_ready rises once that clear has entered
   the input queue.

An AHB access in the first clk_fabric cycle after rst_fabric_n rises is
captured and held with ahb_hreadyout low until the register file runs.
The effect of each reset is listed below.

=======================  ===================================================================
Reset                    Effect
=======================  ===================================================================
rst_core_n alone         Empties every core-side queue and pipeline and clears the counters
                         and the core's control state. tri_ready and bin_valid fall at the
                         third rising edge of clk_core after rst_core_n falls. A triangle
                         taken before it is lost with the reset, and at power-up the bin
                         link carries no pair before it. After the reset, the core asks for
                         the control word, which the register file sends with clear set.
                         Register values are kept, and the counter registers read the last
                         snapshot until a new SNAPSHOT.
rst_fabric_n alone       Returns the registers to their reset values and withdraws a control
                         or snapshot transfer in flight. The counter registers keep the last
                         snapshot. The core keeps binning with the control word it holds.
                         For about three cycles of each clock after the register file leaves
                         reset, control writes are held, STATUS.snapshot_busy reads 1 and
                         counter reads answer ERROR.
Both                     Both of the above. The register file sends its reset values once
                         both have ended.
=======================  ===================================================================

Scan
====

Scan is full, with twelve chains and one scan enable, scan_en. In shift
scan_en is 1 and both clocks run at 10 ns (100 MHz). The tester holds
rst_core_n and rst_fabric_n high and scan_en high throughout the shift.
The chains of run 25's layout, release 2.1's, are listed below, with
the lengths that the project's scan shift check traced in the flat
netlist.

=======  ===========  ===========  ==============================  ============
Chain    Level        Clock        Ports                           Flip-flops
=======  ===========  ===========  ==============================  ============
0, 1     setup        clk_core     scan_in[1:0], scan_out[1:0]     1,735 each
2k+2     slice k      clk_core     scan_in[2k+2], scan_out[2k+2]   2,088
2k+3     slice k      clk_core     scan_in[2k+3], scan_out[2k+3]   2,087
10       top          clk_core     scan_in[10], scan_out[10]       2,581
11       top          clk_fabric   scan_in[11], scan_out[11]       92
=======  ===========  ===========  ==============================  ============

The chains hold 22,843 flip-flops, and the longest needs 2,581 shift
cycles. Only the four flip-flops of the two reset synchronizers and the
152 unused spare flip-flops, whose D, SI and SE are tied low, are on no
chain. Within each chain the flip-flops of one clock leaf follow each
other, so the order differs from release 2.0's; the ports and lengths
do not. The 14 AHB address-phase flip-flops, which rst_fabric_n
clears directly, are on chain 11 behind scan multiplexers, so
rst_fabric_n must stay high during shift. In shift the flat timing has
+424.8 ps of setup slack at SS and +13.9 ps of hold slack at FF (run
25).

Power
=====

The power of each level comes from the workload run of the
specification at TT (0.70 V, 25 C), with clk_core at 1.000 ns and
clk_fabric at 2.5 ns, from run 25's sign-off, over the whole run. The
figures are listed below beside release 2.0's and the specification's
budget.

===============  =========  ===========  ===========  ===============  ===============
Level            Instances  Budget (mW)  Each (mW)    In the block     Release 2.0
                                                      (mW)             (mW)
===============  =========  ===========  ===========  ===============  ===============
genet_slice      4          35.0         31.3         125.3            125.8
genet_setup      1          20.0         13.2         13.2             13.3
top's own cells  1          5.0          4.2          4.2              4.2
genet_bin                   165.0                     142.7            143.3
===============  =========  ===========  ===========  ===============  ===============

Each macro's clock pin runs only in the cycles in which its enable is
high. The macros' Liberty charges each clock edge, so the chip's own
estimate of SRAM power should count the enabled cycles, not the clock.
The activity comes from a run without cell delays, so glitch power is
left out. Both revisions give the same figures.

The static IR drop limit is 3% of the supply on each rail within the
block, shared as 1.5% in each partition and 1.5% in the top. Each
partition is measured from its M6 supply pins, and the top from its M7
straps down to the partitions' pins. The worst drops of release 2.1
(run 25) are listed below beside those of release 2.0 (run 23).

===============  ========================  ========================
Level            Release 2.0, run 23       Release 2.1, run 25
===============  ========================  ========================
genet_slice      0.84%, 5.9 mV             0.73%, 5.1 mV
genet_setup      0.23%, 1.6 mV             0.33%, 2.3 mV
genet_bin top    0.28%, 2.0 mV             0.28%, 1.9 mV
===============  ========================  ========================

The drops add down the hierarchy. The worst point lies in a slice, at
0.73% plus the top's 0.28%, or 1.01% of the 3% budget (1.12% in release
2.0), and setup's sum is 0.61%.


These drops assume ideal supplies at the block's M7 straps. The chip
grid's own drop to those straps comes on top of them.

Driver rules
============

The driver must follow these rules in both revisions:

- Draws with discard or with depth writes off are sent with
  CTRL.cull_enable at 0. In the ECO revision the triangle flags can do
  the same per triangle (section Revisions).
- After a draw that writes depth with any depth test other than less or
  less-equal, the driver must write CLEAR before the next triangle that
  may be culled, because a stored occluder cannot be withdrawn when a
  later draw writes a farther depth.
- A change of frame size takes effect with the next clear.
- Before relying on a control write (CTRL or CLEAR), the driver polls
  STATUS until pending is 0.
- Before reading the counters, the driver writes SNAPSHOT and polls
  STATUS until snapshot_busy is 0.

Estimates
=========

The fakeram_256x128, fakeram_256x64 and fakeregfile_64x64 macros have
typical-only Liberty, which stands in at SS and FF as well. Every figure
that rests on them is an estimate. These are listed below.

================================================  =============================================
Figure                                            Why it is an estimate
================================================  =============================================
Power of every level                              SRAM power is what the typical Liberty
                                                  and a fixed figure per macro state
IR drop of every level                            it follows from that power
Setup and hold slack of paths to or from an       SRAM timing is typical at every corner
SRAM, at SS and FF
Setup and hold arcs of tri_valid and              these pins feed the input queue's macros
tri_data[185:0] in genet_bin's Liberty            directly in genet_setup
Setup and hold arcs of tri_valid,                 the same, and rec_ready and cfg_cull_enable
tri_data[185:0], rec_ready and cfg_cull_enable    reach the macros' enables
in genet_setup's Liberty
minimum_period of clk_core in genet_setup's       the worst register-to-register path starts at
Liberty at TT and FF                              an input queue macro
================================================  =============================================

No arc of genet_slice's Liberty rests on the SRAM views. Each Liberty
file of the hand-off names its own such arcs in its header comment,
judged from the paths of its ports and from the worst
register-to-register path of each clock at its corner.

Revisions
=========

The ECO revision changes two terms of the slice's occluder test, wired
into four spare cells of the finished slice in metal and vias only. The setup partition and the top's
database are those of the base revision. The differences seen by the
chip are listed below.

=================================  ====================================  ====================================
Item                               Base revision                         ECO revision
=================================  ====================================  ====================================
Ports, pins and abstract           as in section Abstract                identical
Registers, map and reset values    as in the specification               identical
tri_data[184], no_store            carried, ignored                      a triangle with it set is never
                                                                         stored as an occluder
tri_data[185], no_cull             carried, ignored                      a triangle with it set is never
                                                                         culled
Slice cells                        15,414, 312 of them spares            15,414, 308 spares left free
Top setup slack (SS), hold slack   +23.6 ps, +16.9 ps                    +23.6 ps, +16.9 ps
=================================  ====================================  ====================================

A no_cull triangle that a stored occluder hides is emitted but never
stored. The hand-off's genet_bin.lef, genet_bin.v and the setup views
are identical in both revisions. The Liberty and the GDS of genet_slice
and genet_bin differ.

Spare cells
===========

Every level carries clusters of spare cells, so that a late change of
function can be made in the metal and via layers alone. Each cluster is
a compact group of cells named spare_N_CELL_K around its tie cell
spare_N_TIELOx1_0, whose net spare_N_tie_low holds every spare input
low. Outputs are open. Each cluster's SDFHx1 is a sink of the tree,
placed before the tree is built at every level, and stays off the scan
chains while its D, SI and SE are tied. The
clusters of each level are listed below, from run 25. The farthest cell
is the largest Manhattan distance from a standard cell to a cluster's
bounding box. The layout pictures in doc/ outline every cluster.

=========  ========  ======  ====================================================  =========
Level      Clusters  Spares  Mix of one cluster                                    Farthest
                                                                                   cell
=========  ========  ======  ====================================================  =========
Slice      20        312     INVx1 x2, BUFx2, NAND2x1, NOR2x1, AND2x2, OR2x2,      20.8 um
                             AOI21x1, OAI21x1, XOR2x1, XNOR2x1, AO22x1, SDFHx1,
                             TIELOx1; the 4 clusters nearest the TS loop add
                             AND2x2, OR2x2, NAND2x1, NOR2x1, INVx2, BUFx4,
                             AOI22x1, OAI22x1
Setup      21        294     as the slice's general cluster                        22.3 um
Top        51        306     INVx1, NAND2x1, NOR2x1, AOI21x1, SDFHx1, TIELOx1      24.4 um
=========  ========  ======  ====================================================  =========

A metal-only change is made on the finished level by a script in the
manner of flow/eco.tcl. It reads the level's final database, takes
for each gate of the change the nearest free spare of that function,
moves the spare's inputs from the tie net to the change's nets, connects
its output, routes the changed nets and the touched tie nets again, and
writes the final database, netlist and parasitics. It stops with an
error when a needed function has no free spare within 25 um. A spare
flip-flop that a change uses must also be stitched into the nearest
scan chain through SI, SE and QN, or the scan checks fail.

The change is then signed off with the project's targets. ``make eco``
builds the functional ECO revision of the slice this way, and
``make signoff`` runs the sign-off of genet_slice_eco, whose frozen
check keeps the base layers (the same cells in the same places, fill
included) and whose goal counts every cell added, removed, moved or
resized, which must be 0. scripts/eco_diff.py lists the nets and layers
that changed against the base.

Hand-off files
==============

``make handoff`` gathers the views of both revisions into
build/handoff/base and build/handoff/eco (HANDOFF_DIR sets the folder),
with its logs in build/handoff/logs.
Each folder holds the files listed below for each of genet_bin,
genet_setup and genet_slice, 30 files in all, and a manifest.

===========================  ==================================================================
File                         Content
===========================  ==================================================================
NAME.gds                     layout; genet_bin's includes the partitions' layouts, and the
                             SRAM macros' cells are empty, since the kit has no layout for them
NAME.lef                     abstract
NAME_ss.lib, _tt.lib,        timing view of the finished level at SS, TT and FF; the library
_ff.lib                      name (NAME_ss) and a header comment name the corner, and the
                             header lists the arcs that rest on the SRAM views
NAME.v                       netlist without fillers
NAME.spef                    parasitics of the level's own nets
NAME_ss.sdc, _tt.sdc,        func-mode constraints of the level, with every port budget as a
_ff.sdc                      number for that corner
manifest.txt                 file names, sizes and SHA-256 sums, the commit and whether the
                             checkout was clean
===========================  ==================================================================

Every SDC reads in a plain OpenSTA session from its folder alone, with
the folder's netlist, SPEF and Liberty and the kit's cell Liberty, and
sources no other file. ``make handoff`` loads each one so and fails on
any message of the reading, and on a worst slack that differs from that
of the same budgets against the reference registers. The SDCs set no
driving cells, which the chip's own constraints provide. Shift-mode
constraints are not part of the hand-off.
