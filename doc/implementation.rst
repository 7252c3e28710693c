============================
Genet-BIN Implementation
============================

.. sectnum::

Floorplan
=========

Outline
-------

Genet-BIN is laid out as one row of partitions along the north edge,
above a strip of top-level logic and wiring along the south edge.
Triangles enter on the north edge straight into setup. Records run east
along the strip to the four slices, and results run back along the strip
to the bin port in the east third of the south edge. The outline is
650 x 130 um, an aspect ratio of 5:1, set by the primitive assembly and
bin-list writer neighbours on the two long edges.

The partition outlines are derived from the placed cell area measured
at a record queue depth of 6. Every measured figure in this section comes
from the placement of the three levels at that depth (make place-slice,
place-setup and place-top), called the depth-6 placement below, unless
it names another run. Figures marked as plan figures have not been
measured yet.

The regions of the top level are listed below. Coordinates run east
(x) and north (y) from the south-west corner.

=============  ==================  ==========================================
Region         Extent (um)         Contents
=============  ==================  ==========================================
West column    x 0 to 12           AHB-Lite slave, register file, fabric side
                                   of the crossings, reset synchronizers,
                                   clock and reset entry
Partition row  y 12.704 to 122     setup, then slices 0 to 3, 8.208 um
                                   channels, north edges aligned at y 122
North margin   y 122 to 130        partition halo, then rows above setup
South strip    y 0 to 12.704       broadcast and repeater registers, credit
               under setup, y 0    return, result registers, lane FIFOs, bin
               to 24.56 under      output register, counters, reset pipelines
               the slices
=============  ==================  ==========================================

The partitions are placed as below. Each x origin lies on a 0.432 um
grid, the common multiple of the M3, M5 and site pitches, so that
partition pins land on the top's tracks. The partition widths and the
channel are multiples of the same grid.

=========  ===========  ==========  ==========  ==========  ====================
Instance   Module       x (um)      y (um)      Width (um)  Space to the east (um)
=========  ===========  ==========  ==========  ==========  ====================
u_setup    genet_setup  12.096      12.704      63.072      8.208
u_slice0   genet_slice  83.376      24.560      134.352     8.208
u_slice1   genet_slice  225.936     24.560      134.352     8.208
u_slice2   genet_slice  368.496     24.560      134.352     8.208
u_slice3   genet_slice  511.056     24.560      134.352     4.592 to the die edge
=========  ===========  ==========  ==========  ==========  ====================

The widths add up to 12.096 + 63.072 + 4 x 134.352 + 4 x 8.208 + 4.592
= 650 um. Setup is 109.296 um high and the slices 97.44 um, and both
end 8 um under the north edge (release 2.1, section Outlines of release
2.1). Every partition carries a 4 um halo, which fills the channels.
The top's own placement rows lie in the west column, at x 0 to 8 um, in
the north margin above the halo, at y 126 to 130 um, and in the strip,
at y 0 to 8.7 um under setup and y 0 to 20.6 um under the slices. The
partitions were moved 4 um south for the north rows in run 05.

The strip's height is set by its wiring, not by its cells. It is 12.7 um
high under setup and 24.6 um under the slices. Under the slices, where
the record bus and the result lanes run, it holds 512 tracks of M4
(48 nm pitch) and 384 of M6 (64 nm pitch) running east and west, 896 in
all. No cross-section carries more than the record bus (366 wires),
three result lanes of 29 wires and about 25 credit and event wires,
about 480 wires or 54% of the tracks. The strip under setup and the
north margin also carry the west column's nets east, about 830 of them,
which is what bounds setup's height. In release 2.1 the top's global
route ends with 3 gcell edges over capacity at placement and 12 on
routes, and detailed routing leaves none.

Slice partition
---------------

A slice is 134.352 x 97.44 um. Its six macros stand in a band 84 um
high along the north edge, between y 12.912 and 96.912 um, and every
macro's pin edge faces a channel or the central column. The depth macros
of slots 0 and 1 stand around channel 1 and those of slots 2 and 3 around
channel 2, so each channel's bank select stays local. The two score
macros are stacked in one column east of the central column. The columns
of the macro band are listed below from west to east.

=========  ================  ==========  ==============================================
Column     x (um)            Width (um)  Contents
=========  ================  ==========  ==============================================
A          0.54 to 17.26     16.72       fakeram_256x128, bank 0 depth A, pins east
Channel 1  17.26 to 32.26    15.00       datapath of slots 0 and 1
B          32.26 to 48.98    16.72       fakeram_256x128, bank 1 depth A, pins west
Central    48.98 to 68.10    19.12       occluder test decisions, score path, and
                                         band units that the band cannot hold
Score      68.10 to 84.82    16.72       two fakeram_256x64, bank 0 north of bank 1,
                                         pins west
Gap        84.82 to 85.36    0.54
C          85.36 to 102.08   16.72       fakeram_256x128, bank 0 depth C, pins east
Channel 2  102.08 to 117.08  15.00       datapath of slots 2 and 3
D          117.08 to 133.80  16.72       fakeram_256x128, bank 1 depth C, pins west
=========  ================  ==========  ==============================================

The widths add up to 0.54 + 5 x 16.72 + 2 x 15.00 + 19.12 + 0.54 = 133.80
um, with 0.552 um left at the east edge. Every macro has a 1 um halo. The
logic band below the macros has 43 rows, from y 0.27 to 11.88 um, and holds
the record origin, record queue, walker, evaluator and output FIFO under
the record pins.

Each slot's datapath is fenced into the channel of its macros. It is made
of the read set, WB set and retired set registers of the slot's corner
bits, bits 0 to 127 of the set for slots 0 and 1 and bits 128 to 255 for
slots 2 and 3, and of the gates between them (bank select, bypass, corner
compares, replace select, write data). Each fence is sized for its cells
at 45% of its rows and fills its channel from the north edge down,
beside the macros' write data and address pins. The regions at the
floorplan of the depth-6 placement are listed below.

=========  =====  ==========  ==================  =================
Region     Cells  Area (um²)  Box x (um)          Box y (um)
=========  =====  ==========  ==================  =================
channel1   1,161  228.9       18.252 to 31.266    55.350 to 94.500
channel2   1,169  229.4       103.086 to 116.100  55.350 to 94.500
=========  =====  ==========  ==================  =================

Every other unit is free. The band's units spread from the band up the
lower channels and the central column, the occluder test's decisions and
the score path gather beside the score macros, and the corner depths of
the tile under test (the TS near and far registers) settle between the
two channels, whose compares and replace selects they feed. The rows of
the channels above the band's units and below the fences stay nearly
empty at placement and are left to the hold buffers of the macro inputs.

The placement rows of the slice are listed below. Channel widths are the
space between the halos, cut to whole 0.054 um sites. The column rows
include the four rows from y 9.45 to 10.53 um between the band and the
macros' halo.

==============  ===================  ===========
Rows            Width x height (um)  Area (um²)
==============  ===================  ===========
Logic band      133.27 x 9.18        1,223.4
Channel 1       12.91 x 85.05        1,097.6
Central column  17.06 x 85.05        1,451.3
Channel 2       12.96 x 85.05        1,102.3
Total                                4,874.6
==============  ===================  ===========

The routed slice is shown below, north up, from the flow's picture
script at 0.3 um a pixel (run 25's layout; M1 to M6, supply nets
hidden).

.. image:: slice_layout.png
   :alt: Routed genet_slice

Slice congestion
----------------

The placement at the first outline, at depth 4, had 765 gcell edges
over capacity at its global route estimate, 680 of them on M6 and the
worst at 113%. They lay over macro B and over the score and C columns.
The macros block M1 to M4, so a net that crosses a macro column runs on
M6, which offers about 860 tracks over the 84 um of the band after the
straps and the 25% routing margin. About 830 nets crossed macro B and
890 the score and C columns, most of them the four slots' corner bits
(read set, bypass, new set and retired set) between the read and
write-back stages in the channels and the occluder test in the central
column. With each slot's datapath in its own channel, only the tile's
near and far corner depths (128 wires to each channel) and a few control
bits cross a macro. At depth 6 the band's units no longer fit a fence in
the band and the central column beside a fence for the central units,
and a fence for the central units alone gathered wiring along its lower
edge, where 5 to 17 edges stayed over capacity. Both are therefore left
free. The record pins of each
partition are spread over both halves of its south edge at five M5
tracks (slice) and two (setup), since a pin group packed at the minimum
distance put 367 pins into 35 um and crowded the band's rows under them.

At the depth-6 placement the slice's global route estimate has no gcell
edge over capacity, with 25% of the resources in use. Setup and the top
have none either.

Setup partition
---------------

Setup is 63.072 x 109.296 um. Its three fakeregfile_64x64 macros of the
input queue stand along the north edge under the triangle pins, at x
0.54, 19.54 and 38.54 um, between y 80.77 and 108.77 um. All three have
their pins on the east side, and each faces a channel of its own that
takes the triangle bits down from the pins above. The setup pipeline
runs south from the queue to the record port on the south edge, next to
the broadcast register in the strip.

The placement rows of setup are 61.99 um wide by 72.09 um below the
macros (4,469 um²) and 31.75 um wide in three parts by 29.16 um between
and beside them (926 um²), 5,395 um² in all.

The routed setup partition is shown below at the same scale, from
run 25, with the grid of its register files. The register-file macros have no drawn obstructions in their
abstracts, so they show only as their outlines along the north edge.

.. image:: setup_layout.png
   :alt: Routed genet_setup

Sizes and margins
-----------------

The macro areas are listed below.

=================  ==============  ==========  =========  ========  ========  ============
Macro              Size (um)       Area (um²)  Per slice  In setup  In block  Block (um²)
=================  ==============  ==========  =========  ========  ========  ============
fakeram_256x128    16.72 x 84.0    1,404.48    4          0         16        22,471.68
fakeram_256x64     16.72 x 42.0    702.24      2          0         8         5,617.92
fakeregfile_64x64  8.36 x 28.0     234.08      0          3         3         702.24
Total                                                               27        28,791.84
=================  ==============  ==========  =========  ========  ========  ============

A slice thus holds 7,022.40 um² of macros, 54% of its 13,091 um², and
setup holds 702.24 um², 10% of its 6,893 um². The 27 macros cover 34% of
the die.

The cells of each level at the depth-6 placement are listed below. The
synthesis counts are those of the synthesis runs at depth 6. The placed
counts include the tap cells (2,048 in a slice, 1,451 in setup and 2,282
in the top), scan flip-flops and repair buffers, and the cell area
excludes the macros.

=========  ================  ============  ==========  ======  ==========  ============
Level      Synthesis cells   Placed cells  Cell area   Target  Rows        Utilization
=========  ================  ============  ==========  ======  ==========  ============
Slice      11,724            15,148        2,539 um²   52%     4,875 um²   52.1%
Setup      17,005            19,362        2,918 um²   54%     5,395 um²   54.1%
Top        5,996             11,554        1,663 um²   none    17,616 um²  9.4%
=========  ================  ============  ==========  ======  ==========  ============

The slice's outline follows from its measured cell area. A trial
placement at depth 6, with 39 band rows, placed 2,540 um² of cells, so
the slice needs 2,540 / 0.52 = 4,885 um² of rows. The channels and the
central column give 3,651 um² of rows beside the macros, and the band
must give 4,885 - 3,651 = 1,234 um². Over the 133.27 um width of the rows
this is 9.26 um, and the band is given 34 rows of 0.27 um, 9.18 um. The
macros stand at the first multiple of the 0.048 um M4 pitch at least 1 um
above the band's rows, y 10.464 um, and end 0.528 um under the north
edge, so the slice is
10.464 + 84.00 + 0.528 = 94.992 um high. Its width is that of the five
macro columns, the two 15 um channels and the central column, on the
0.432 um grid. The central column is 19.12 um wide, the widest that lets
the four slices and setup fit the 650 um outline with 8.208 um channels
and at least 4 um at the east edge, so the top outline stays 650 x 130
um.

Setup's width follows from its height of 102 um. The placement at its
first outline, 58 um wide, placed 2,916 um² of cells in 4,881 um² of
rows, 59.7%. At 54% it needs 5,400 um² of rows. Each micron of width
added at the east edge brings 101.25 um² of rows of the full height, so
setup needs 5.13 um more, 63.13 um, which the 0.432 um grid rounds to
63.072 um. The depth-6 placement reads 54.1% there.

The scan flip-flop (SDFHx1, 1.35 x 0.27 um) is 25% larger than the plain
one it replaces (DFFHQNx1, 1.08 x 0.27 um), 0.073 um² more a flip-flop.
The regions are sized after the swap for that reason. The tap and end
cells take 59.7 um² of a slice and 42.3 um² of setup.

The top's own cells come to 1,663 um² at the depth-6 placement, 9.4% of
its rows, of which 330 um² are repair buffers, most of them repeaters on
the record bus and the result lanes. The 11,000 cells planned for the
top are an estimate, not a target, and no cell is added to the top to
reach them.

Outlines of release 2.1
-----------------------

Release 2.0 placed the slice at 54.0% and setup at 57.9% of their rows,
and the floorplan check judged those figures at placement, before the
clock tree, the hold buffers and the repair on routes. Its routed levels
carry 3,058 um² and 3,363 um² of cells, 62.9% and 62.3% of the same
rows (run 23). Utilization counts clock cells and buffers, so release 2.1
holds it at the routed level, where all of them stand, and derives the
outlines from the routed cell area after recovery. This section was
written before the release run, from the cell area report of run 23 and
the trial layouts of run 24 (runs/24_outline_trial.rst).

Cell area of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~

The routed cell area of run 23 is listed below by group, from the
project's area report (make area-report). Logic cells that carry no
unit in their names take the unit of the named cells on their nets.

==============================  ================  ================
Group                           Slice (um², %)    Setup (um², %)
==============================  ================  ================
Scan flip-flops                 1,521.8  49.8     1,265.3  37.6
Logic, by unit                  805.7  26.4       1,681.1  50.0
Hold buffers                    326.0  10.7       157.2  4.7
Setup repair, rebuilt logic     103.6  3.4        48.1  1.4
Setup repair, buffers           68.9  2.3         33.0  1.0
Clock tree                      64.2  2.1         40.6  1.2
Tap and end cells               59.8  2.0         42.3  1.3
Slew, load and fan-out buffers  40.2  1.3         7.9  0.2
Spares                          31.8  1.0         27.8  0.8
Port buffers                    27.9  0.9         42.3  1.3
Clock gates and tie cells       7.6  0.2          17.5  0.5
Total                           3,057.5           3,363.0
==============================  ================  ================

Scan added 304.4 um² of the slice's flip-flop area and 253.0 um² of
setup's over the plain flip-flops. Upsizing by timing repair added
7.9 um² and 4.7 um², and the threshold swaps of 2,370 and 9,427 cells
added no area.

Recovery
~~~~~~~~

The hold buffers are the only large group that the function does not
need. Of the slice's 4,120, 3,532 pad scan inputs in shift mode, and of
setup's 2,077, 1,375 (the top's 2,420 hold buffers include 1,266 more).
The chains are stitched by location after global placement, before the
tree exists, so 3,325 of the slice's 4,173 scan links join flip-flops
on different leaf nets. At FF their leaves' arrivals differ by up to
18 ps, which with the 8 ps hold uncertainty, the SI hold time and the
12 ps repair margin exceeds the 36 ps clock-to-QN of SDFHx1.

Two changes take this back.

* Once the tree is built, each chain keeps its flip-flops and its ends,
  and the flip-flops between the ends are regrouped so that those on one
  leaf net follow each other (flow/scan_reorder.tcl). In run 24, links
  across leaf nets fall from 3,325 to 319 in the slice, from 1,673 to
  218 in setup and from 1,176 to 177 in the top. Shift-mode hold is
  still repaired on the remaining links.
* Hold repair may take the kit's delay cells HB1xp67 to HB4xp67, which
  give more delay for their area than BUFx2 (0.058 against 0.073 um²),
  and no other step sees them.

In run 24 these leave the slice 744 hold buffers (43.6 um²), setup 920
(53.8 um²) and the top 1,069, and the routed cell area falls to
2,776 um² (slice, 9.2% less) and 3,274 um² (setup, 2.6% less). The scan inputs'
wires grow within a leaf's cluster, the shift paths keep their slack at
10 ns, the delay cells are RVT (no SLVT), and about 5,900 fewer buffers
draw less power. Hold slack at FF stays above +12 ps at every level.
The functional ECO looks through delay cells as through buffers, and
no longer counts a scan input as a load of a term's register, since a
term's register can now feed a chain neighbour.

Lower hold margins, fewer port buffers and power recovery by sizing were
not taken: flat timing reads hold inside a partition a few ps worse than
the partition alone, the port buffers set the partitions' timing views,
and sizing down spends setup slack at 1.0 GHz. No RTL change is planned,
since no report shows cells that the function does not need.

Outlines
~~~~~~~~

The slice keeps its width and its macro band along the north edge, and
grows south by band rows. At 52% its 2,776 um² need 5,338 um² of rows,
474 um² more than release 2.0's 4,864 um². Each band row adds 0.27 x
133.27 um = 35.98 um², so 13 rows would be added, 47 in all, and the
slice would have 5,332 um² of rows (52.1%) in a height of 98.496 um,
13,233 um², over its die-area goal of 13,100 um² (trial 24e). Sign-off
holds that goal, and a slice that stands open leaves the top's levels
check open too, so the block would not sign off. The slice therefore
takes the most rows that the goal allows. With 9 rows added, 43 in all,
from y 0.27 to 11.88 um, the macros stand at the first multiple of the
0.048 um M4 pitch at least 1 um above the band, y 12.912 um, so the
slice is 12.912 + 84.000 + 0.528 = 97.44 um high and 134.352 um wide,
13,091 um², with 5,188 um² of rows, and reads 54.0% at the routed level.
One more row would make it 13,124 um².

Setup keeps its width and its register files under the north edge, and
grows south by full-width rows. At 54% its 3,275 um² would need 6,065
um² of rows, 670 um² more than release 2.0's 5,395 um², or 40 rows of
0.27 x 61.99 um = 16.74 um². The strip under setup then keeps 9.2 um,
and the top's global route overflowed there (1,293 gcell edges at
placement, 1,644 on routes, run 24). Setup therefore grows by 27 rows
(7.29 um), to 109.296 um on the 0.048 um grid, which leaves the strip
12.7 um and global route 3 and 12 edges over, as in release 2.0. It is
63.072 x 109.296 um, 6,893 um², with 5,847 um² of rows, and reads 56.0%
at the routed level. A fourth outline took setup 4 um into the north
margin (113.28 um high, 54.1%), whose rows above setup held only counter
flip-flops and spares, but the west column's 831 nets then had 666
tracks to leave by, and global route failed at its east edge. Setup's
utilization therefore stays open at 56.0%, limited by the strip and the
north margin that the west column and the record bus need.

The specification's die-area goals of 13,100 um² (slice) and 6,900 um²
(setup) were taken from the placed cell area at the target utilization.
At the routed level, which carries the tree, the hold buffers and late
repair, 52% needs 13,233 um² for the slice, 1.0% more. Both partitions
keep their goals, so that every level signs off, and both utilizations
stay open with their reasons: the slice at 54.0%, limited by its goal,
and setup at 56.0%, limited by the strip and the north margin. The
shorter slices also moved the top's clock trees, and clk_fabric's flat
flip-flop skew came out 11.8 ps against its 10 ps limit; the post-route
balance, whose shortest step is 18.6 ps, cannot close it, and it stands
as a listed miss (runs/24_outline_trial.rst).

Row of partitions
~~~~~~~~~~~~~~~~~

Nothing moves along x. The west column (12.096 um), setup (63.072 um),
four 8.208 um channels, four slices (134.352 um) and 4.592 um at the east
edge still add up to 650 um, the partition pitch stays 142.56 um, and
the M7 straps keep their 11.88 um pitch and offset astride each
partition. The north edges stay at y 122 with the 8 um north margin, so
setup stands at y 12.704 and the slices at y 24.56. The strip is 12.7
um high under setup, where it was 20 um, and 24.6 um under the slices,
where it was 27 um. Its rows lie below each partition's 4 um halo, y 0
to 8.7 um under setup and y 0 to 20.6 um under the slices. The top's
M6 straps in the strip fall from three pairs to two under setup. The drop is judged by sign-off at every
level.

The strip holds the record bus (366 wires), three result lanes of 29
wires, about 25 credit and event wires, their repeaters and registers,
the top's hold buffers and the spare clusters. In the routed top of
run 24 the horizontal wires that cross x = 70 um, under setup's east
end, are 415 (163 on M2, 155 on M4 and 97 on M6), and at x = 500 um,
under the slices, 492 (165, 212 and 131), against 413 and 496 in
release 2.0's 20 and 27 um. The top's hold buffers fall from 2,420 to
1,069 with the regrouped chains, which leaves the strip's rows room for
the repeaters and spares.

The partitions' pins keep their edges and ranges. The slice's pins keep
their coordinates, and setup's record pins move by up to 0.6 um along
its south edge, since the pin placer runs on the new outline. Each
partition's clock pin stays at the middle of its south edge, and the
top's tree reaches the slices' pins 2.4 um and setup's 7.3 um further
south. The top's pins keep their edges and ranges, and the placer moves
some of them within their ranges; the integration notes list them.

Each choice is judged at placement and global route: utilization per
partition, the top's strip overflow, and the record bus and result
lanes' flat slack at 1.0 ns. The final figures are those of the release
run.

Clock skew
~~~~~~~~~~

Release 2.0 raised the slice's own clk_core skew from 27.1 to 31.0 ps,
setup's from 11.7 to 20.7 ps and the flat skew from 33.8 to 49.0 ps
(runs/24_outline_trial.rst gives the leaves, traced by make
clock-leaves). In the slice a spare flip-flop sat alone on a leaf buffer
and came 5.6 ps before every other flip-flop. In setup the tree builder
sized a buffer that fed three clock gates, with 216 flip-flops behind
them, as a BUFx4, and that branch came 14 ps late. At the top the
post-route balance left slice 1's pin 18 ps before slices 2 and 3
inside clk_core's 12 ps band. All three come from the tree builder's
choices on release 2.0's netlists and placements, whose options did
not change. In release 2.1's layouts (trial 24f) setup's gate-feeding
buffers are BUFx12, the slices' pins lie within 6.7 ps, and the flat
clk_core skew is 38.6 ps. Three fixes were tried on run 24 (spare
flip-flops moved onto working leaves, buffers ahead of gates resized to
BUFx12, and a narrow balance band for partition pins), and each made
the skew larger (slice up to 55.5 ps, flat 42.6 ps), so none is kept.
clk_fabric's flat skew, 11.8 ps in trial 24f against 10 ps, is set by
two spare flip-flops alone on leaves and the reset synchronizers' leaf,
early, against the AHB read gate's branch, late. The balance's shortest
step, 18.6 ps, cannot close it, and five changes to the balance were
tried without success; it stands as a listed miss.

Utilization
-----------

Utilization is the area of the standard cells over the area of the
placement rows. The cell area includes logic, buffers, clock cells and
tap cells, and excludes fill and decap cells. The rows exclude the
macros and their halos. Since release 2.1 the project's
floorplan check holds it at the routed level to 52% for the slice and
54% for setup, each within 1 point (make checks). At placement, which
lacks the tree, the hold buffers and late repair (2.7 points in the
slice, 2.3 in setup), CI holds each placed run to 3 points under the
target, within 1.5. The slice's 54.0% and setup's 56.0% stand open on
the pending list (section Outlines of release 2.1). The same check holds each slice
region to 60% of its rows, and each partition's clock pin to within
0.5 um of the middle of its south edge.

Sign-off's utilisation_pct counts the macros as well, and is reported
beside the project's figure. At the depth-6 placement it reads 76.1% for
the slice and 57.7% for setup.

Pins and layers
===============

Top level
---------

The top-level pins are listed below. The west third of the die ends at
x 217 um and the east third begins at x 433 um.

====================================  =====  ===========================================  =====
Ports                                 Edge   Position (um)                                Layer
====================================  =====  ===========================================  =====
tri_valid, tri_data, tri_ready        north  straight above setup's own pin on the net,   M5
                                             within x 14 to 68
bin_valid, bin_data, bin_ready        south  x 450 to 630                                 M5
clk_core, rst_core_n                  west   y 4 to 20, at the strip                      M4
clk_fabric, rst_fabric_n, ahb\_*,     west   y 28 to 126                                  M4
scan_en, scan_in, scan_out
====================================  =====  ===========================================  =====

Partitions
----------

Partition ports other than tri\_ stand on the partition's south edge,
facing the strip, on M5. Each partition's clock pin stands at the middle
of its south edge. The record pins of each partition take both halves of
the edge, on either side of the clock pin, at two M5 tracks apart in
setup and five in the slice. The partition pins are listed below, with x
measured from the partition's own west edge.

===========  ==========================================  =====  ===================================
Partition    Ports                                       Edge   Position (um)
===========  ==========================================  =====  ===================================
genet_setup  tri_valid, tri_data, tri_ready              north  x 2 to 56, under the top's pins
genet_setup  clk_core                                    south  x 31.54, the middle
genet_setup  rst_n, cfg\_*, evt\_*, scan\_*              south  x 1 to 8
genet_setup  rec_data[181:0]                             south  x 9 to 31
genet_setup  rec_data[364:182], rec_valid, rec_ready     south  x 32 to 62
genet_slice  clk_core                                    south  x 67.18, the middle
genet_slice  rst_n, slice_index, scan\_*                 south  x 4 to 14
genet_slice  rec_data[181:0]                             south  x 16 to 66
genet_slice  rec_data[364:182], rec_valid, rec_credit    south  x 69 to 119
genet_slice  res_valid, res_data, res_credit, evt\_*     south  x 121 to 131
===========  ==========================================  =====  ===================================

Routing layers
--------------

The partitions own M1 to M6 over their whole area. The top routes on M1
to M7 and crosses a partition only on M7. The record bus and the four
result lanes run east and west on M4 and M6 in the strip, and reach the
partition pins on M5.

Clocks
======

clk_core enters on the west edge at the strip. The top's tree runs east
along the strip, and the strip's registers are leaves of it. The tree
feeds each partition's clock pin at the middle of its south edge. Each
branch is balanced against its partition's insertion delay, so that the
registers of every level see the same mean clock arrival. Port budgets
are given against that mean arrival.

A partition's timing view gives its insertion as max_clock_tree_path,
which is the arrival at its latest register, about 21 ps after the mean
in a slice and 8 ps in setup. Balanced on that figure, the top's own
registers would be clocked after nearly every register of the
partitions. The views step therefore also writes the latest and mean
arrival of the partition's flip-flops at each corner, and the top's tree
is built on copies of the views whose max_clock_tree_path is lowered to
the mean. The trunk to the far slice runs about 570 um along the strip,
and is built of BUFx12 alone, since weaker stages add latency at every
sink.

clk_fabric enters on the west edge and its tree stays in the west
column, which holds the whole fabric domain.

Inside each partition the macros' clock pins are taken off the tree
builder's macro tree and driven about 40 ps (plan figure) ahead of the
registers that feed them. The macros need 50 ps of hold on their inputs
at every corner, and the early clock meets it with few delay buffers,
where buffer chains on every macro input would add thousands of cells
to each slice. The stage that ends at the macro inputs gives up the same
40 ps, and the read stage gains it. Each macro's clock pin sits behind a
clock gate of its own (section Power recovery), which is placed beside
the pin with a BUFx8 behind it, and the gate's clock pin is what hangs
on the tree.

The partitions' trees are built without looking at the data paths.
Left to time them, the tree builder kept 42 ps of the 25 ps skew limit
back for routing and spent skew on purpose between the gated branches:
in release 1.2 the slice's record queue entries were clocked 30 ps
before its output FIFO entries, 48.4 ps of skew over the slice's
flip-flops, where release 1.1's tree of the same kind had given
26.9 ps.

The top's tree is built without timing too, and is then put right on
extracted wires in the route step, in two parts:

- Late branches move up. The builder takes a clock gate's clock pin as
  a leaf like a flip-flop's, and reaches the gates in the strip's east
  part two or three stages deeper than the partitions' pins; the gate's
  own tree then comes on top. Each clock gate and partition pin whose
  registers all come more than 12 ps after the latest partition's mean
  is hung from an earlier net of the ungated tree within 80 um, one
  alone directly, two or more behind a BUFx12 tap buffer of their own.
  Nothing behind a gate moves, so no register loses its gating. Two
  rounds are made, each routed and extracted before the next (runs 18
  and 19).
- Early leaves are held back. Every leaf net of the top's flip-flops and
  every partition pin (with its partition's mean) that comes more than
  12 ps before the latest gets up to three cells ahead of its loads,
  each a copy of the cell that drives them (a BUFx4 where a clock gate
  does), so that the loads keep the slew the tree builder gave them. A
  step that would pass the latest by more than 6 ps is taken back, and
  a BUFx8 or BUFx12 is tried in its place for a shorter step. The
  balance is taken again after the repair on extracted wires, which
  moves the leaves by up to 14 ps (runs 16 and 18). clk_fabric's leaves
  are balanced the same way within 4 ps, with steps taken back past
  4 ps, since its read-gated branch came 20 ps after the rest at 1.0 ns
  (run 22).

Scan and clock gating
=====================

Scan chains
-----------

Scan is full. After the floorplan every plain flip-flop is replaced by
its scan twin, with scan enable on scan_en. The kit has no scan twin for
a flip-flop with an asynchronous set or reset, so such a flip-flop keeps
its cell and gets a scan multiplexer ahead of its D pin. The
multiplexer is an AO22x1 (Y = A1 & A2 | B1 & B2) with the functional D
on A1 and the scan input on B1, selected by scan_en on B2 and by its
inverse on A2, from one INVx1 that every multiplexer of the level
shares. It is named after its flip-flop with _scan_mux appended, so the
top's unit patterns put it in its flip-flop's region.

After the first global placement the scan flip-flops of each level,
together with the multiplexed ones, are split by x into its chains and
stitched by location, each chain running up and down columns 5.4 um
wide. The top makes one chain for each clock instead. Once the clock
tree is built, each chain keeps its flip-flops and its ends, and the
flip-flops between the ends are regrouped so that those on one leaf net
follow each other, which spares most of the hold buffers that shift
mode needs between leaves (section Outlines of release 2.1). In shift mode
scan_en is 1 and both clocks run at 10 ns. The chains are listed below.

============  =========  ===========  ==========================================
Chain         Level      Clock        Scan ports
============  =========  ===========  ==========================================
0, 1          setup      clk_core     scan_in[1:0], scan_out[1:0]
2k+2, 2k+3    slice k    clk_core     scan_in[2k+3:2k+2], scan_out[2k+3:2k+2]
10            top        clk_core     scan_in[10], scan_out[10]
11            top        clk_fabric   scan_in[11], scan_out[11]
============  =========  ===========  ==========================================

The AHB slave's 14 address-phase flip-flops (state[1:0], access_write,
access_index[9:0] and bad_access) are cleared or set directly by
rst_fabric_n, the bus's HRESETn. They are the multiplexed flip-flops of
chain 11, which holds 86 flip-flops at placement, and the tester must
hold rst_fabric_n high, as well as rst_core_n, during shift.

The four flip-flops of the two reset synchronizers (u_core_reset_sync
and u_fabric_reset_sync, the patterns of scan_exclude) are the only
flip-flops off the chains. Their outputs are the synchronized resets of
both domains, which must follow the reset ports during test rather than
the shifted data, and their first stages sample an asynchronous input.
The project's scan shift check and the floorplan check fail on any other
flip-flop that no chain reaches.

Clock gating
------------

Clock gates are ICGx1 cells behind the project's clock-gate wrapper.
Their test enable is tied to scan_en, so every gate is open in shift
mode. A gate is also held open while its domain is in reset, so that the
synchronous reset reaches every register behind it. The gates of the
two crossing hold registers are the exception and stay closed in reset,
because the other domain may be capturing the hold register at that
moment.

The gated register groups are the record queue entries, the walker's
record register and the idle stages of the slice pipeline, the setup
pipeline stages, and the register file. In the top the counters, the
lane FIFO entries, the broadcast and repeater registers and the output
register lanes are gated as well. The top's first synthesis has 50
clock gates.

Power
=====

Grid
----

The layers of the power grid are listed below. Each partition brings
its supply pins out on M6 over its whole area. The top trims its M5 and
M6 at the partitions and runs its M7 straps over the whole die, joined
to the partitions' M6 pins where they cross.

=====  ==========  ==========  ============  ==========  ========================
Layer  Use         Width (um)  Spacing (um)  Pitch (um)  Levels
=====  ==========  ==========  ============  ==========  ========================
M1     rails       0.018                     0.54        all
M2     rails       0.018                     0.54        all, over the M1 rails
M5     straps      0.120       0.072         5.4         all
M6     straps      0.288       0.096         5.4         all, partition pins
M7     straps      0.544       0.256         11.88       top, over the whole die
=====  ==========  ==========  ============  ==========  ========================

The M5 straps cross the macros' M4 supply bars and join them. The drop
analysis draws a macro's current at the middle of each of its supply
pins, so in setup, where each register file draws 6.5 mW, the current of
a bar ran along the thin M4 to the nearest strap and through one via
stack. Each register file therefore has a grid of its own, three M5
pairs at 2.7 um pitch with the middle pair astride the middle of its M4
bars, joined to M4 and to M6. The core's M5 straps stop at the memories'
halo. In the top, the M7 pitch of 11.88 um divides the partition pitch
of 142.56 um and the 106.92 um from the middle of setup to that of
slice 0, so one VSS and VDD pair of M7 straps stands astride the middle
of every partition's M6 pins, where the top's analysis draws the
partition's current. The M6 to
M7 vias are placed at a cut pitch of 0.078 um in both directions,
because the default V6 array puts the cuts 34 nm apart where the rules
ask for 45 nm.

IR drop
-------

The static IR drop limit is 3% on each rail. Since the drops of the
levels add, it is shared as 1.5% in each partition and 1.5% in the top.
A partition's drop is measured from sources placed where the top's M7
straps cross its M6 pins, so no segment falls outside both shares. About
11 M7 strap pairs cross the 19 M6 strap pairs of a slice, and about 5
cross those of setup. The top's drop is measured from its feed points
down to the partitions' M6 pins.

The SRAM power used in the IR analysis is listed below. The macros have
typical-only models, so these figures and every power and IR figure that
rests on them are estimates.

=================  =========  ==========  ==========  ==========
Macro              Each (mW)  Slice (mW)  Setup (mW)  Block (mW)
=================  =========  ==========  ==========  ==========
fakeram_256x128    3.0        12.0                    48.0
fakeram_256x64     2.0        4.0                     16.0
fakeregfile_64x64  1.5                    4.5         4.5
Total                         16.0        4.5         68.5
=================  =========  ==========  ==========  ==========

The logic's power comes from the activity of the workload run on the
final netlist, at TT, with extracted parasitics.

Power recovery
--------------

Release 1.2 was signed off at 175.9 mW for the block on the workload
run (run 15). scripts/power_breakdown.py groups each level's power from
the sign-off run's instance table and activity, and the figures below
are its output for run 15. The components are the sign-off's own.

=========================  ==========  ==========  ==========
Component (mW)             Slice       Setup       Top's own
=========================  ==========  ==========  ==========
Internal                   17.99       16.95       1.80
Switching                  2.43        1.76        1.55
Leakage                    0.79        0.41        0.05
Clock network              1.49        0.72        0.98
Sequential                 2.40        1.64        0.93
Combinational              1.93        1.79        1.50
Macros                     31.39       19.47       172.48
Level                      37.21       23.62       175.88
=========================  ==========  ==========  ==========

At the top, the macros are the five partitions, each with its own run's
figure. The groups of each level are listed below. The fixed SRAM
estimate of the specification is added to each macro on top of its
Liberty power. The flip-flops' clock pins are estimated from the
Liberty energy of the clock pin and its toggle rate, and read about
10% low. A combinational cell is counted with the module whose
flip-flops its output reaches.

====================================  ==========  ==========  ==========
Group (mW)                            Slice       Setup       Top's own
====================================  ==========  ==========  ==========
Macros, fixed SRAM estimate           16.00       4.50
Macros, Liberty (clock pins)          15.39       14.98
Clock tree buffers                    1.47        0.69        0.95
Clock gates                           0.02        0.02        0.03
Flip-flops, clock pins                1.56        0.91        0.65
Flip-flops, data                      0.82        0.71        0.24
Combinational logic                   1.10        1.49        0.19
Hold buffers                          0.17        0.06        0.05
Repair and port buffers               0.66        0.25        1.26
Spare cells                           0.03        0.02        0.04
====================================  ==========  ==========  ==========

Combinational logic splits by module as follows: in the slice the
evaluator 0.53, the occluder test 0.22, the memory inputs 0.14, the
read stage 0.11, the record queue 0.05, the output FIFO 0.03, the
walker 0.02 and the write-back 0.001 mW; in setup the front stages
0.52, the late stages 0.43, the divider 0.38, the record 0.10 and the
queue 0.05 mW; at the top the output register 0.05, the broadcast 0.03,
the lane FIFOs 0.04 and the counters 0.02 mW.

The largest share is not the logic. Each macro's Liberty view charges
1.345 pJ on each edge of every clock pin, whether its enable is high or
not, which is 2.42 mW per clock pin at 900 MHz. The 24 fakeram pins and
the 6 fakeregfile pins of the block draw 72.6 mW so, of the macros'
76.6 mW of Liberty power, against 30.8 mW for all the logic, registers
and trees. The enables are high in about
half the cycles in a slice (ce_in at 0.49 to 0.50 of the cycles) and in
a quarter and a seventh in setup (ren_in 0.286, wen_in 0.143).

The existing clock gates open as listed below on the workload. The
pipeline stages of the slice are open in 90% of the cycles, the record
queue entries in 2.6%, the output FIFO entries in 5.6%, and setup's
stages in 14.5% or 28.8%, as one triangle in every two cycles allows.
The top's broadcast and repeater registers open only for a new record,
in 14.5% of the cycles.

=================================  ======  ======  ==========================
Gate                               Duty    Flops   Flip-flops' power (mW)
=================================  ======  ======  ==========================
Slice pipeline stages (6 gates)    0.901   1,562   2.02
Slice record queue entries (6)     0.026   2,010   0.14
Slice output FIFO entries (8)      0.056   216     0.03
Slice output register              0.437   27      0.02
Slice walker and EV record (2)     0.145   294     0.09
Setup front stages (9)             0.145   723     0.35
                                   0.288
Setup divider stages (13)          0.288   1,757   0.85
Setup late and record stages (6)   0.145   910     0.32
                                   0.288
Top broadcast and repeater (2)     0.145   730     0.18
Top output lanes (4)               0.43    108     0.06
Top counters (8)                   0.002   256     0.09
                                   0.91
=================================  ======  ======  ==========================

Registers on a clock that runs every cycle while their value holds are
few: in a slice the walker's 12 ungated flip-flops and 13 of the record
queue's 16 (0.03 mW), at the top 30 of each result pipe's 58 (0.12 mW
for four) and the crossings' 45 (0.04 mW). Behind the slice's open
stage gates, 518 flip-flops of the read stage, the occluder test and
the write-back change in under 5% of their clocked cycles (0.51 mW).

The levers considered are listed below with their estimated saving for
the block, from the figures above, and their cost.

=============================  ==============  ============================================  ========
Lever                          Saving (mW)     Cost                                          Decision
=============================  ==============  ============================================  ========
Memory clock gates             40.6            30 ICGx1 cells and a BUFx8 behind each; the   kept
                                               enable path loses the gate's and buffer's
                                               delay of the 326 ps slack of ce_in; the
                                               memories keep their lead, so their hold
                                               changes only by the derate on the longer
                                               clock path; no change at the ports
Finer gates on the slice's     at most 2       new enables inside the TS loop's registers,   dropped
stage registers                                each a new case to miss (stall, clear,
                                               bypass); no new test in this release
Gates on ungated registers     0.3             too small to matter beside the first lever    dropped
Fewer, smaller tree stages     about 1.5       the tree is rebuilt for skew in this          dropped
                                               release, and slower stages add skew
Record bus and broadcast       none            already gated: the broadcast registers and    dropped
                                               the bus change only for a new record
Setup arithmetic between       none            already gated: each stage's gate opens only   dropped
triangles                                      in the cycles its stage holds a triangle
Downsizing on paths with       about 1         spends the slack that the ECO's reserve and   dropped
slack                                          the hold margins stand on
Hold buffers at FF             0.3             4,081 hold buffers in a slice cost area,      dropped
                                               not power, and removing them needs a new
                                               hold plan for the macros
SLVT cells on paths with       under 0.1       LVT buffers are about 23% slower than SLVT    top only
slack                                          at SS and RVT 60%, against the strip's
                                               slack of +98 ps
=============================  ==============  ============================================  ========

The memory clock gates are the one lever kept for power. Each macro
instance gets its own gate in its wrapper, enabled by the macro's own
enable: ce_in for a fakeram, and ren_in and wen_in for the two clock
pins of a fakeregfile. The gate is the project's clock-gate wrapper, so
it is open in shift mode and while the partition is in reset, as every
other gate. The project's macro models do nothing on an edge with the
enable low, and their read data stays until the next enabled read (the
kit's fakeram model drives X there instead, which the gate would also
hide), so the cycle behavior at the macro's pins and at every port is
unchanged.

An ICGx1 into a macro's 25 fF clock pin would take about 140 ps at SS
with a 290 ps transition. The flow therefore places each memory's gate
beside the memory's clock pin, with a BUFx8 behind it that drives the
pin, and hangs the gate, in place of the memory's clock pin, on the tree
net that brings the memory's clock pin nearest its target arrival. The
memories so keep their lead of 40 ps over the registers that feed them,
and the gate's and buffer's delay is allowed for in the choice of net.
Their hold changes only by the derate on the longer clock path that the
launching registers do not share, about 7 ps at FF, which hold repair
covers.

The estimate for the block is 175.9 - 40.6 = 135.3 mW, less than the
specification's 165 mW by 29.7 mW, with the slices at about 29.9 mW
and setup at about 12.2 mW, inside their shares of 35 and 20 mW. The
saving rests on the macros' typical-only Liberty view, so it is an
estimate like the figure itself.

The SLVT lever is taken at the top for its SLVT share, not for power:
3,375 of its 4,204 SLVT cells are slew repair buffers on the strip,
whose paths have slack, and the top's repair takes its buffers from the
LVT and RVT libraries only.

Timing budgets
==============

Top-level ports
---------------

The top's port budgets are listed below. They are external delays
against the mean clock arrival at the registers, and the reverse signal
of each link has the link's budget.

=============  ==========================  ==============================
Ports          Input delay min, max (ns)   Output delay max (ns)
=============  ==========================  ==============================
tri\_          0.05, 0.500                 0.500
bin\_          0.05, 0.445                 0.445
ahb\_          0.10, 1.100                 1.100
scan\_, shift  0.20, 4.000                 4.000
=============  ==========================  ==============================

Strip wires
-----------

The broadcast register stands in the strip at setup's south-east
corner, near x 70 um. It drives slices 0 and 1 and the repeater register
at the boundary between slices 1 and 2, near x 362 um, which drives
slices 2 and 3. The longest spans are about 290 um from the broadcast
register to the repeater and about 250 um from the repeater to the east
end of slice 3's record pins. With up to 20 um across the strip, every
span of the record bus is about 300 um, and at most 320 um, between
registers.

The delay of a repeated line is estimated below, with BUFx12f repeaters,
the first beside the driving register, the kit's layer resistance and
capacitance, and the SS libraries without derating. All are plan
figures.

=====  =========  =========================  =====================
Layer  Span (um)  Repeaters                  Wire delay at SS (ps)
=====  =========  =========================  =====================
M4     300        3, every 100 um            189
M4     320        3, every 107 um            199
M6     300        2, every 150 um            133
M6     320        2, every 160 um            140
=====  =========  =========================  =====================

A register's clock-to-output delay is about 90 ps at SS and 40 ps at FF,
and its setup time about 17 ps at SS (plan figures). A register-to-register
path over 320 um of M4 therefore takes 90 + 199 + 17 = 306 ps, 321 ps
with the 5% derate, and 356 ps with the 35 ps uncertainty, well within
the 1,000 ps cycle.

Partition ports
---------------

The partition port budgets are derived from the top's budgets and from
the strip wires above. They are listed below.

============  ==========================================  =============  ===========
Partition     Ports                                       Input (ns)     Output (ns)
============  ==========================================  =============  ===========
setup         tri\_                                       0.05, 0.575    0.520
setup         rst_n, cfg\_*, rec_ready                    0.030, 0.400
setup         rec_valid, rec_data, evt\_*                                0.400
slice         rst_n, slice_index, rec_valid, rec_data,    0.030, 0.400
              res_credit
slice         rec_credit, res_valid, res_data, evt\_*                    0.400
both, shift   scan\_*                                     0.20, 4.300    4.300
============  ==========================================  =============  ===========

The top's triangle pins stand straight above setup's, 4 um away, so
setup's tri\_ budget is the top's plus the top's part of the path: 20 ps
for the port buffer and that wire out, and 75 ps in, where the top's
input buffer and a hold buffer take 74 ps at SS (section Speed grade at
1.0 GHz).

A port facing the strip meets a strip register over at most 320 um of
repeated M4 or M6. An input arrives at most 90 + 199 = 289 ps after the
clock edge, 303 ps with the derate. An output must reach the strip
register 199 + 17 = 216 ps before the edge, 227 ps with the derate. Both
budgets are set to 400 ps, which leaves about 100 ps for the skew
between the strip's registers and the partition's and for detours. The
partition keeps 1,000 - 400 - 35 = 565 ps for its own path between the
port and its register. The earliest input arrival is taken as 30 ps,
below the clock-to-output delay of a strip register at FF.

The scan ports run from the top's west edge to the farthest slice, up to
650 um of repeated M6, about 300 ps (plan figure), so their budget is the
top's 4.000 ns plus 0.300 ns.

Internal paths
--------------

The TS loop of the slice was the critical path at 1.111 ns. In the base
revision it keeps at least 80 ps of setup slack at SS, two gate levels,
for the terms that the functional ECO adds. The ECO summary shows this
slack, which is more than the slice's worst at 1.0 ns.

The paths between clk_core and clk_fabric are bounded by set_max_delay
of 0.9 ns in both directions, without clock latency and without a hold
check. The crossings' data wait in hold registers beside a request that
needs two cycles of the receiving clock to pass its synchronizer, and
0.9 ns, less than one clk_core cycle, keeps the data ahead of the
request. The asynchronous reset inputs rst_core_n and rst_fabric_n are
bounded in the same way.

Speed grade at 1.0 GHz
======================

Release 2.0 runs clk_core at 1.000 ns at SS on the floorplan, pins,
memories and function of release 1.3.1, whose 1.111 ns left the slice
+66.6 ps, setup +56.4 ps, the top +34.3 ps and the flat hierarchy
+12.4 ps. The crossings' and asynchronous resets' bound falls to 0.9 ns
so that it stays under one clk_core cycle. Run 21 laid out every level
of release 1.3.1's RTL and flow at 1.0 ns (runs/21_speed_grade_trial.rst).
This section gives, for each path class of that run, its cause, its fix,
the slack the fix is expected to gain and its costs. It was written
before the fixes were built, and the figures of the release run replace
none of it.

Classes and fixes
-----------------

The classes of run 21 and their planned fixes are listed below. Slacks
are flat setup at SS unless a level is named.

=============================  ============  ============================================  ==============  ==============================
Class                          Run 21 (ps)   Fix                                           Expected gain   Cost
=============================  ============  ============================================  ==============  ==============================
Synthesis and repair           levels        none: every level is synthesized and          none            setup +79 um2 of cells
                               +28.8,        repaired at 1.0 ns with the margins of                        (1.2 points of utilization)
                               +33.4, -9.2   release 1.3.1
Partition row                  -7.5 (record  the floorplan script sorts the slice names,   +36 on the      none
                               bus), skew    not the instance objects; the floorplan       record bus,
                               60.2          check holds every partition's place           90 ps less
                                                                                           insertion
Triangle link (tri\_ into      -16.7, top    setup's tri\_ input budget 0.520 to 0.575     up to +55,      setup's tri\_valid fan-out
setup)                         -16.4 (21b)   ns, the top's part as measured (input and     what setup's    sized up, a few um2
                                             hold buffer, 74 ps at SS)                     repair gains
clk_fabric skew                21.3 (21b)    the top's balance on extracted wires takes    skew under      up to 10 BUFx4, under 0.01 mW
                                             clk_fabric's leaves too, within 4 ps          10 ps
Record bus and result lanes    +28.5,        none; repeater register places, M4 and M6     none            none
                               +46.5 (21b)   layers and widths stay
TS loop and its banks          +133.5        none; the 80 ps reserve for the ECO's         none            none
                               (level)       terms is kept
Setup arithmetic, input queue  +34.1, +81.5  none; one triangle every two cycles, no       none            none
                                             multicycle path
Crossings                      +445.2        none; the 0.9 ns bound holds with 445 ps      none            none
                                             to spare
Reset release                  +69.8 (21a),  none; the reset pipe's clk_core paths to      none            none
                               +40.9 (21b)   the partitions' rst_n pins moved with the
                                             slices' places
=============================  ============  ============================================  ==============  ==============================

A change of RTL is planned for none of them, because no report shows a
path that sizing, Vt and placement cannot close. Every port keeps its
cycle behaviour.

Partition row
-------------

The floorplan script put u_slice0 at the east end of the row in run 21.
It sorted the slice instances as objects, in memory order, which
release 1.3.1's netlist happened to give in name order. The broadcast
register at setup's south-east corner then drove u_slice0 over 430 um
through 16 repeaters, and the clock tree's trunk ran to the far slice
for slice 0's pin as well as slice 3's. With the names sorted, the
record bus keeps +28.5 ps and the flip-flops are clocked at 523.8 to
574.3 ps (run 21, trial 21b), below release 1.3.1's 576.2 to 610.1 ps.
The floorplan check gets an item for each partition's place, which
fails on trial 21a's top.

Triangle link
-------------

The triangle ports keep the specification's budget of 0.500 ns in both
directions. Setup's tri\_ inputs are timed against its own mean clock
arrival, as every port budget is, with 0.520 ns: the top's 0.500 ns and
20 ps for the top's part of the path. At 1.0 ns that part is 74 ps at
SS (39.7 ps in the input buffer and 34.3 ps in a hold buffer that the
top's repair puts on tri\_valid against setup's view), and a path from
a top port also gives up the 5% derate on the whole capture clock tree,
about 55 ps, where a path between registers shares most of it. Setup's
budget becomes 0.575 ns in, which leaves setup 1,000 - 575 - 35 = 390 ps
for its own path. The output keeps 0.520 ns, since tri\_ready passed with
its 20 ps. The top's port keeps its 0.500 ns, so the budget gains nothing by
itself: the flat timing and the top gain what setup's repair then takes
off its own part of these paths, up to the 55 ps of the budget. The
worst endpoints are the register files' write clock gates and the queue
write pointer, whose clocks come about 90 ps before setup's flip-flops,
so setup's own part is nearer 300 ps than 390 ps. The fix is taken only
if the flat timing and the top's own timing of the triangle link come
out positive.

clk_fabric
----------

clk_fabric's tree hangs the AHB slave's read gate from its root and
builds two buffer stages behind it, so the 58 flip-flops behind it come
16 to 21 ps after the other 41 in trial 21b. Trial 21a's tree of the
same netlist, built around slices in other places, gave 5.0 ps, so the
tree builder's result is not stable here. The top's balance on
extracted wires, which held back only clk_core's early leaves, takes
clk_fabric's too: a leaf more than 4 ps before the latest gets a step,
and a step that passes the latest by more than 4 ps is taken back. The
flip-flops then lie within about 8 ps, with 2 ps left against the
limit of 10 ps for the repair that follows, which moved clk_core's
leaves by up to 14 ps in run 16 but moves clk_fabric's few leaves
little. The flat timing is the judge.

Budgets at 1.0 ns
-----------------

The top's port budgets are the specification's and stay in ns. The
strip's budgets stay 0.400 ns in and out, because they cover a strip
register's clock-to-output delay, the repeated wire and its setup time,
which do not scale with the clock. A partition keeps
1,000 - 400 - 35 = 565 ps for its part of a strip path (676 ps at
1.111 ns). The scan budgets are those of a 10 ns shift and do not
change. The crossings' bound of 0.9 ns stays under one clk_core cycle,
and a request still needs two cycles of its receiving clock (2.0 ns or
5.0 ns) to pass its synchronizer, so the data keep well ahead of it.
The reset synchronizers take rst_core_n within the same 0.9 ns bound.

TS loop
-------

The TS loop keeps +133.5 ps at SS at 1.0 ns (run 21), against +123.9 ps
at 1.111 ns: synthesis at the faster clock built its path 120.6 ps
shorter. The functional ECO adds one OR2 to a term outside the loop's
worst path, and the loop's slack is the same before and after it. The
ts_cull_ok path, which the ECO lengthens, reads +366.5 ps before and
+370.1 ps after (run 21's ECO summary), because its wires are extracted
again. The specification's 80 ps, two gate
levels, is kept as the reserve: it is what the ECO provision promises a
later change, not what this ECO took, and the loop has it with 53 ps to
spare.

Costs
-----

The costs of the speed grade, estimated from run 20 and run 21, are
listed below.

=======================  ===========================  =====================================================
Figure                   Release 1.3.1                Estimate at 1.0 GHz
=======================  ===========================  =====================================================
Block power, TT          137.1 mW                     146 mW: all but the fixed SRAM estimate (68.5 mW) and
                                                      leakage (3.6 mW in the breakdown of section Power
                                                      recovery, more with SLVT) scales with the clock
                                                      (x 1.111); under 165 mW
Top's own power          4.78 mW                      5.3 mW, over its 5.0 mW share
SLVT share               8.3 / 9.1 / 3.4%             12.4 / 12.3 / 2.9% (run 21), under 25% per level;
                                                      leakage grows with the SLVT cells, about 1 mW
IR drop, static          0.65 / 0.40 / 0.26%,         0.72 / 0.44 / 0.29%, about 1.0% summed: current
                         0.91% summed                 scales with power
Hold at FF               +14.5 / +13.0 / +14.3 ps,    +13.9 / +12.6 / +12.4 ps, flat +12.5 ps (run 21)
                         flat +13.2 ps
Flat clk_core skew       33.8 ps                      about 50 ps (run 21, trial 21b), under 60 ps
Utilization, setup       57.9%                        59.1% (run 21), over the band's 58%
=======================  ===========================  =====================================================

Setup's utilization
-------------------

Setup takes one triangle every two cycles and shares its multipliers
and divider between them, so its arithmetic has no multicycle path to
give. At 1.0 ns synthesis builds the adders of that arithmetic faster,
198 fewer full adders for more XOR, AO21 and OR2 cells (79 um2 more at
synthesis), and the partition places at 59.1% (3,187 um2 of cells)
against 57.9% (3,123 um2) at 1.111 ns. The band allows 58%. What the
clock needs in area has to come back from setup itself. The attempts,
each laid out to placement, are listed below.

==============================================  ============  ==================
Attempt                                         Utilization   Slack at placement
==============================================  ============  ==================
Synthesis aimed at the sign-off derate (1.05)   59.3%         +52.3 ps
Synthesis aimed at no derate (1.00)             58.7%         +51.6 ps
Effort max, and four tries at high              59.1%         same netlist
Fan-out limit at placement 32, and 48           59.1%, 59.0%  +36.2, +43.2 ps
Synthesis for area                              59.5%
Synthesis without RVT cells                     58.2%         +50.0 ps
Without RVT, and the fan-out limit at 48        57.9%         +39.9 ps
==============================================  ============  ==================

Without RVT cells synthesis reaches the clock with slower adders again
(46.6 um2 more full adders, 87 um2 less of the rest), so LVT and SLVT
buy back area that the faster adders took. The fan-out limit of 24 is
the project's own, since neither Liberty nor the SDC limits fan-out;
setup's repair of slew, load and timing stays. Both are taken for setup
only. The cost is leakage: setup's cells move from RVT to LVT and its
SLVT share rises to about 16%.

Record queue depth
==================

RECORD_QUEUE_DEPTH is chosen once the slice's cells have been counted at
the first placement, at the planned depth of 4. An entry costs about 650
cells (plan figure), so the slice's size at each depth from 2 to 6
follows from that one count. The depths are tried in order of their
distance from 22,000 cells. The first depth at which the workload run
reaches at least 3.2 tile tests a cycle and the peak run reaches four
is chosen. Both throughput figures are reported at depth 4 and at the
chosen depth. No cell is added to the slice to reach its planned size.

The peak run reads TILES through two snapshots 512 cycles apart. The
latencies of the two snapshot transfers can differ by one cycle, so the
run divides by a window one cycle longer, 513 cycles, and never reads
above the true rate. Four tile tests a cycle therefore read as 2,048
over 513 cycles, 3.992, which is both sign-off's peak goal and the
measured figure.

The depths are listed below with the slice size they give if the slice
places at exactly 22,000 cells at depth 4 (plan figures). The credit
round trip is at most six cycles and setup offers one record every two
cycles.

=====  ===========  ============================================
Depth  Slice cells  Records the credits sustain
=====  ===========  ============================================
2      20,700       one every three cycles
3      21,350       one every two cycles, with no spare credit
4      22,000       one every two cycles
5      22,650       one every two cycles
6      23,300       one every two cycles
=====  ===========  ============================================

Spare cells
===========

Every level carries clusters of spare cells, so that a change of function
found after the base layers are made can be wired in the metal and via
layers alone. This section is the plan of those clusters, as revised by
the review of its first version (Design Review, section Spare-cell plan
review). Figures marked as plan figures are checked by the run that
builds the clusters.

Cluster contents
----------------

Every cluster holds a general mix, chosen before any change was mapped
onto it. The two-input gates, the AOI and OAI gates and the exclusive
gates cover the terms that a late fix of a compare, a select or a flag
usually needs. The kit has no multiplexer cell, so an AO22x1 with one of
the inverters makes the 2:1 mux. The synthesized logic uses x1 gates and
BUFx2 almost throughout, and every spare is LVT, the flavour of most of
the logic, so a spare is no slower than the gate it stands in for. A
constant one is made from the tie cell and an inverter. The general
cluster is listed below.

===================  =====  =============================================
Cell (LVT)           Count  Use
===================  =====  =============================================
INVx1                2      inversion, the mux's select, a constant one
BUFx2                1      repeater, fanout split
NAND2x1, NOR2x1      1 + 1  two-input terms
AND2x2, OR2x2        1 + 1  gating of one term by one flag
AOI21x1, OAI21x1     1 + 1  three-input terms
XOR2x1, XNOR2x1      1 + 1  compares and parity
AO22x1               1      2:1 mux with an INVx1
SDFHx1               1      flip-flop, clocked, off the scan chains
TIELOx1              1      drives every input of the cluster's spares
===================  =====  =============================================

A general cluster is 14 cells and about 1.6 um² of cell area. The
clusters over the slice's TS loop are denser, since a late change of the
cull or replace decision is the likeliest, and one such change gates two
terms at once. They add the cells below to the general mix, 22 cells in
all.

===================  =====  =============================================
Added cell (LVT)     Count  Use
===================  =====  =============================================
AND2x2, OR2x2        1 + 1  a second gated term
NAND2x1, NOR2x1      1 + 1  a second two-input term
INVx2, BUFx4         1 + 1  a loaded net
AOI22x1, OAI22x1     1 + 1  four-input terms
===================  =====  =============================================

Inputs, outputs and flip-flops
------------------------------

Every input of a spare, the flip-flop's D, SI and SE included, is tied
low by the cluster's TIELOx1, and every output is left open. Tied low,
the gates draw only leakage. One tie cell serves the cluster, because a
tie per spare would double the count. When a change takes an input off
the tie net, that net loses one pin and is routed again with the changed
nets. The wires of the other tied pins can then move, but no cell does,
so the change stays in metal and vias. The kit's Liberty gives the tie
cell no capacitance limit, so the 20 to 40 pins on it break no design
rule.

The spare flip-flops are clocked from the tree. Before the tree is built,
each one's clock pin is joined to the root net of the nearest flip-flop
that hangs on a clock port's net (clk_core, and clk_fabric in the top's
west column), so the tree builder balances them as ordinary sinks. A
change that uses one rewires only its D, QN, SI and SE, and the tree
keeps its cells, places and sinks. A flip-flop with its clock tied off
would have to join a leaf net, which adds a sink to the tree and load to
the leaf, and so is not a metal-only change. A clocked spare adds about
1 fF of clock load and no timing path, since its D is constant. Spare
flip-flops stay off the scan chains, because with a constant D they test
nothing. A change that uses one stitches it into the nearest chain by its
SI, SE and QN.

Placement
---------

In the partitions the clusters are placed by the placement script after
global placement, scan stitching, the first repair and the first
detailed placement, so that the cells of each unit region already stand
in their region. At the top they are placed by the clock tree script,
after the port buffers, which stand along the die's edges where the
placed logic is sparse, and ahead of the tree, so that the tree builder
balances the spare flip-flops with the rest. Joined to the finished
tree's leaves in release 1.2, they came up to 19 ps after clk_fabric's
other flip-flops. The top's port pins are covered as if they were
cells, since routing repair buffers the bin port's nets beside them
later. A greedy cover then counts the placed standard cells in bins of 2 um and
takes, one at a time, the bin whose cells' mean place reaches the most
cells not yet covered, until every cell is within the reach. Each centre
is moved to the nearest placed cell, so that it lies in a row, the
cluster's cells are put there, and the next detailed placement legalizes
them. At the top the pins, and points every 5 um along the lowest row,
are then covered a second time within 22 um of the clusters' actual
places: clusters on the strip's north side had left routing repair's
buffers on the south edge up to 27.9 um from a cluster at 1.0 ns (run
22). The cluster nearest each of the TS loop's decision registers
(wb_culled, wb_push, wb_replace, wb_ranks, ts_cull_ok and the two flags)
takes the dense mix. A first version gave these registers a cover of
their own at 15 um, which added clusters and took the slice over 2%.

The reach and the counts by level are listed below, from run 17. The reach of 20 um
leaves 5 um for legalization and for the cells that the clock tree and
routing repair add later, so that no standard cell of a level ends
farther than 25 um (Manhattan) from a cluster. The share of 1% to 2% of
the level's placed cells is the plan's own rule.

=========  =====  =====  ============  ========  ===========================
Level      Reach  Dense  Clusters      Spares    Share of the placed cells,
                  reach  (dense)                 taps included
=========  =====  =====  ============  ========  ===========================
Slice      20 um  20 um  17 (5)        278       1.37%
Setup      20 um  none   17            238       1.03%
Top        20 um  none   44            352       1.43%
=========  =====  =====  ============  ========  ===========================

In release 2.1 setup's clusters reach 18 um, since at 20 um its 19
clusters made 1.16% of the routed level's cells, and the top's clusters
hold six cells, since eight made 2.2% of its cells once its hold buffers
were halved. The release run's shares are given in the README.

Release 1.2 (run 14) had 22, 18 and 41 clusters. A first cover at 15 um for the TS loop's
registers, before the general one, gave 27 slice clusters and 2.3%, so
the dense mix now goes to the nearest general clusters instead. At the
top, clusters placed at global placement left 125 cells up to 122 um
away, all port buffers, clock buffers and repair buffers added later,
which led to the placement after the port buffers described above.

The top's own cells lie in a strip 650 um long and up to 30 um high, in
the west column and, for a few port buffers, in the north margin. A
cluster reaches only about 20 um along a strip that high, so the top
needs nearly 40 clusters, and at 14 cells they would make about 3.5% of
its cells. The top's clusters are therefore lean, six cells each: INVx1,
NAND2x1, NOR2x1, AOI21x1, SDFHx1 and the tie cell. Other gates are made
of these there, which the strip's paths allow, since the top keeps over 100 ps of setup
slack at SS. The ECO of the specification changes the slice only.

The north margin of the top holds rows above every partition, but only
the triangle ports' buffers above setup need them. East of setup, repair
strung the buffers of a long strip net along that margin, 4 um high and
far from any cluster. A placement blockage now covers the margin east of
setup, and its taps are removed, so such buffers stay in the strip. The
outline, the partitions, the pins and the grid are unchanged.

Distance from the TS loop
-------------------------

The functional ECO adds one gate level, an OR2, to the TS loop, which
keeps +79.0 ps of slack at SS in release 1.1. A spare d um from the loads
it takes over adds up to 2d of wire to the path. In the kit's SS tables
an OR2x2 takes 25 to 29 ps at 1.4 fF and about 2.3 ps more per fF. At the
full 25 um, 2d = 50 um is 8.7 fF of wire (0.17 fF per um) plus about 2 fF
of pins, so the gate takes about 50 ps and the wire's resistance (32 ohm
per um) adds about 7 ps, 57 ps in all and 60 ps with the 5% derate. That
leaves about 19 ps of the loop's slack. The dense clusters stand within
20 um of the loop's registers, where the same sum is about 52 ps. The
flag's inverter sits on the flag's own path, which starts at a TS
register and passes no compare, so it does not add to the loop. The 25 um
limit therefore stands for every level. These are plan figures. The ECO
run reports the loop's slack before and after.

Keeping the spares
------------------

The spare gates, the tie cells and their tie nets are marked dont_touch
as soon as they are created, so repair neither sizes, buffers nor
removes them. The spare flip-flops are left free of dont_touch, since the
tree builder must move their clock pins to its leaves and stops on a
dont_touch sink. Repair has no reason to touch them, because they start
no path and their D is constant. After legalization every spare is FIRM,
so the later detailed placements of placement, clock tree, routing and
ECO move around them. Synthesis never sees them. They are named
spare_N_CELL_K (cluster N, the K-th cell of that kind), and their tie nets
spare_N_tie_low.

Checks
------

The floorplan check counts the spare cells apart and gives the
utilization with them and without them. The utilization target of a
level is held with the spares included, since they take rows like any
cell: 334 spares add about 0.8 points to the slice. scripts/check_spares.py
measures, on the placed and on the final layout of each level, the
Manhattan distance from the centre of every standard cell other than taps
and fill to the nearest cluster's bounding box, checks that every cluster
holds its mix, and fails over 25 um. On the final layout it also holds
the spares to 1% to 2% of the level's placed cells. The scan checks take
a flip-flop off the chains as an unused spare only when it is named
spare_* and its D, SI and SE are all driven by its cluster's tie cell,
so a spare that a change has wired must be on a chain like any other
flip-flop. Sign-off's structure and equivalence checks take the spares as
they are, with no entry in the configuration.

Functional ECO provision
========================

The functional ECO gates the cull term in TS with no_cull and the
replace term with no_store. It adds about 40 gates and up to four
flip-flops, in the slice only. The base revision already carries both
flags with each record through the record queue and the pipeline to TS,
in registers kept through synthesis, so the ECO only adds the gating
terms.

The floorplan, the macros and the clock tree stay frozen, as do the
setup and top databases. At most 2% of the slice's cells may be added or
moved, 440 cells at the planned size. New flip-flops join existing clock
leaves and scan chains. The TS loop keeps the slack given in section
Internal paths, and the central column region, sized at 50% and held
below 60%, leaves rows beside the loop logic for the added cells. Since
release 1.2 the change is wired into spare cells (section Spare cells),
so no cell is added or moved.

Functional ECO
==============

The ECO revision differs from the base in two lines of the occluder
test, held as a patch in eco/. The cull term takes not no_cull and the
replace term not no_store. make eco-source copies the RTL, the reference
model and the case generator, applies every patch in eco/ to the copy
and writes the revision's cases there. The base RTL, scripts and
database stay as they are, so make still rebuilds the base revision.

The layout change is made on the finished base slice by flow/eco.tcl,
in the metal and via layers only. In the netlist, ts_cull_ok reaches the
WB registers through two groups of loads. One group feeds only wb_culled
and wb_push, the cull term, and the other only wb_replace, wb_set and
wb_ranks, the replace term. The script finds ts_cull_ok and the two kept
flag registers by name, sorts each load of ts_cull_ok by the registers
its cone reaches, and stops if a load feeds both groups. The scan
flip-flops have QN only, so each group is given ~cull_ok | flag from an
inverter and an OR2, four gates in all, the same function as the
revision's synthesized RTL. No flip-flop is needed, because the flags
already reach TS in registers of their own.

Each gate is a spare. The script takes the nearest free OR2 spare to the
mean place of the loads it takes over, and the nearest free inverter to
that OR2, and stops with an error when a function has no free spare
within 25 um (ECO_SPARE_EXCLUDE takes masters out of the choice, which
shows the stop on a mix without the function). It moves the spares'
inputs off their tie nets onto the change's nets, connects their outputs,
and routes the changed nets and the two touched tie nets again. No cell
is added, removed, moved or resized, the fillers and tie cells included.
The script writes the final database, netlist and parasitics, and a
summary of the spares taken, the added wire, the nets rerouted and the
TS loop's slack before and after. scripts/eco_diff.py then compares the
revision's DEF with the base's, lists the nets and layers whose wiring
changed, and fails on any cell added, removed, moved or resized. Stream
and views then run as for the base. The top keeps its database, and only
its stream takes the revision's slice layout.

The revision's figures are listed below beside the base's, from the
sign-off runs and the ECO summary of run 14.

==============================  ===============  ===============
Figure                          Base             ECO revision
==============================  ===============  ===============
Placed cells                    18,220           18,220
Cells added, removed, moved,    -                0, 0, 0, 0
resized
Spares taken                    -                spare_6_OR2x2_0, spare_6_INVx1_1,
                                                 spare_0_OR2x2_0, spare_0_INVx1_0
Nets with new connections       -                9, two of them tie nets
Layers with changed wiring      -                M1 to M6
TS loop slack at SS             +125.6 ps        +125.6 ps
Slack through ts_cull_ok, SS    +551.9 ps        +510.8 ps
Setup slack at SS (sign-off)    +74.8 ps         +74.8 ps
Hold slack (sign-off)           +13.2 ps         +13.2 ps
Router violations               0                0
==============================  ===============  ===============

The TS loop's worst path ends in the WB decision registers and does not
pass ts_cull_ok, which is itself a register, so the change lengthens
only the one-gate path from that register. The chosen OR2 spares lie
7.9 um and 2.8 um from the mean place of the loads they drive.

Measured figures
================

The figures measured so far are listed below. The floorplan section
gives the further figures of the depth-6 placement. Every other figure in
this document is a plan figure.

==============================  ============================  ============  ============
Figure                          Run                           Measured      Plan
==============================  ============================  ============  ============
Top's own cells                 first synthesis of genet_bin  5,943         11,000
Top's own cell area             first synthesis of genet_bin  1,043.9 um²   1,540 um²
Top's flip-flops                first synthesis of genet_bin  2,664
Top's clock gates               first synthesis of genet_bin  50
Slice cell area                 depth-6 placement             2,539 um²     3,080 um²
Slice utilization               depth-6 placement             52.1%         52%
Setup cell area                 depth-6 placement             2,918 um²     2,660 um²
Setup utilization               depth-6 placement             54.1%         54%
Top's own cell area             depth-6 placement             1,663 um²     1,540 um²
Worst slack at SS, slice        depth-6 placement             +37 ps        0 ps or more
Worst slack at SS, setup        depth-6 placement             +47 ps        0 ps or more
Worst slack at SS, top          depth-6 placement             +64 ps        0 ps or more
Slice gcell edges over          depth-6 placement             0             0
capacity at global route
==============================  ============================  ============  ============
