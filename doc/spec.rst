======================================
Genet-BIN Occluder-Culling Tile Binner
======================================

.. sectnum::

Design
======

Genet-BIN bins triangles into 64x64-pixel screen tiles and drops a
triangle from a tile when one stored occluder hides it there. It sits
between primitive assembly on its north edge and the bin-list writer on
its south edge, in ASAP7 at 1.0 GHz. Releases up to 1.3.1 are the
900 MHz grade of the same design.

The setup partition takes one triangle every two cycles, computes its
edge functions, depth plane and tile bounding box, and emits a setup
record. The top level broadcasts every record to four slice partitions.
Each slice owns one quarter of the tiles, interleaved 2x2 across the
screen, walks its own tiles of the bounding box and tests each against
the four occluders stored for that tile. Surviving (tile, triangle)
pairs return to the top level, which merges the four slice streams onto
the bin link. The block peaks at four tile tests per cycle.

Three rules are never broken:

- A triangle is dropped from a tile only when one stored occluder is
  nearer than it at all four tile corners. Two depth planes differ
  linearly, so the corners bound the whole tile.
- Corner depths are rounded conservatively, occluders farther and tested
  triangles nearer, so no visible triangle is culled.
- Within each tile, bin order equals input order.

Levels and clocks
=================

The block is built at three levels. The slice is instantiated without
parameter overrides and learns its place in the interleave from its
input ``slice_index``, tied at the top.

The levels are listed below. The first estimates are kept beside the
sizes that the design has, the placed cells that the sign-off counts
in release 1.1 (run 13), without taps and fill.

=================  ===========  =========================  ===========  ===========  =========================================
Level              Module       Instances                  First        Corrected    Macros
                                                           estimate     plan
=================  ===========  =========================  ===========  ===========  =========================================
Top                genet_bin    1                          11,000 own   15,700 own   none of its own
Setup partition    genet_setup  u_setup                    19,000       21,200       3 fakeregfile_64x64
Slice partition    genet_slice  u_slice0 to u_slice3       22,000 each  18,000 each  4 fakeram_256x128, 2 fakeram_256x64
=================  ===========  =========================  ===========  ===========  =========================================

The planned cells are placed standard cells, counted at the first
placement. The first estimates came before the RTL. The slice's record
queue depth, the parameter that moves its size most, stands at 6, the
top of its range, and the slice still places at about 18,000 cells,
because its datapath synthesized to about half of the estimate. The
top's own count is above its estimate because of the repeaters, port
buffers and hold buffers of the 650 um strip. The plan is corrected to
these sizes, and the spare cells of release 1.2 come on top of them. The design is neither padded nor cut to meet
the estimates. The sign-off's size check uses a ceiling of twice the
first estimate at each level (slice 44,000, setup 38,000, top 22,000),
because synthesis settings alone move a count by about half. The
ceiling does not restate the planned size.

The clocks and modes are listed below. Uncertainty is 35 ps for setup
and 8 ps for hold on every clock in both modes, with 5% on-chip
variation. Setup is met at SS (0.63 V, 100 C) and hold at SS, TT and FF.

===========  ===========  ===========  ==========================================
Clock        func         shift        Use
===========  ===========  ===========  ==========================================
clk_core     1.000 ns     10 ns        both partitions and the top's datapath
clk_fabric   2.5 ns       10 ns        AHB-Lite slave and register file (HCLK)
===========  ===========  ===========  ==========================================

clk_core and clk_fabric are asynchronous. In func scan_en is 0, in shift
it is 1.

Numbers and formats
===================

Coordinates
-----------

Vertex x and y are unsigned 12.4 fixed point (16 bits, unit 1/16 pixel).
Depth is an unsigned 24-bit integer, smaller is nearer. A tile is 64
pixels, or 1024 coordinate units, so tile column tx holds x from
1024 tx to 1024 tx + 1023. The frame is at most 60 x 34 tiles
(3840x2160 pixels). The tile index is 60 ty + tx.

Triangle word
-------------

``tri_data`` carries one triangle in the layout below.

============  =========  =============================================
Bits          Field      Meaning
============  =========  =============================================
[15:0]        x0         vertex 0 x, 12.4
[31:16]       y0         vertex 0 y, 12.4
[55:32]       z0         vertex 0 depth
[71:56]       x1         vertex 1
[87:72]       y1
[111:88]      z1
[127:112]     x2         vertex 2
[143:128]     y2
[167:144]     z2
[183:168]     id         triangle ID
[184]         no_store   may not become an occluder (discard, or depth writes off)
[185]         no_cull    may not be culled (depth test other than less or less-equal)
============  =========  =============================================

The base revision carries both flags to the occluder test and ignores
them there. The functional ECO gates the replace term with no_store and
the cull term with no_cull, each on its own. A no_cull triangle that a
slot hides is therefore emitted but never stored, since the replace
term still asks that no slot hides the triangle. Leaving an occluder
out is always safe.

Edge functions
--------------

With area term ``A2 = (x1-x0)(y2-y0) - (x2-x0)(y1-y0)`` (units of
1/256 pixel squared), a triangle with A2 = 0 is degenerate and produces
no record. Let s be the sign of A2. Edge k joins vertex k and vertex
k+1 (modulo 3) and is

    E_k(x, y) = a_k (x - x_k) + b_k (y - y_k),
    a_k = -s (y_{k+1} - y_k),  b_k = s (x_{k+1} - x_k),

so that E_k >= 0 on the inside of every edge. a_k and b_k are 17-bit
signed. The setup record carries each edge's value at the top-left
corner of the clipped bounding box, ``e_k = E_k(1024 tx0, 1024 ty0)``,
as a 36-bit signed number. A slice reaches every other corner exactly by
adding multiples of 1024 a_k and 1024 b_k.

At a tile (tx, ty) the four corners are (tx + i, ty + j) for i, j in
{0, 1}. The tile is:

- touched when, for every edge, at least one corner has E_k >= 0;
- fully covered when every corner has E_k >= 0 for every edge.

Touch is conservative: a tile next to a vertex may be reported touched
and binned although no pixel of it is covered. Full cover is exact for
the closed triangle, so every pixel centre of a fully covered tile is
covered.

Depth plane
-----------

The depth plane is held in 24.8 fixed point (a depth times 256), per
tile step. With

    Nx = (z1-z0)(y2-y0) - (z2-z0)(y1-y0)
    Ny = (x1-x0)(z2-z0) - (x2-x0)(z1-z0)

the exact gradients per tile in fixed point are gx = Nx 2^18 / A2 and
gy = Ny 2^18 / A2. The triangle is steep when abs(Nx) >= 2^14 abs(A2) or
abs(Ny) >= 2^14 abs(A2), that is when the depth changes by 2^24 or more across
one tile. A steep triangle is never culled and never stored, and its record
carries gx and gy as zero, so that zs is 256 z0. Otherwise

    Gx = trunc(gx), Gy = trunc(gy)          (toward zero, 33-bit signed)
    Zs = 256 z0 + floor((Gx (1024 tx0 - x0) + Gy (1024 ty0 - y0)) / 1024)

and the plane at corner (tx, ty) is Z(tx, ty) = Zs + Gx (tx - tx0) +
Gy (ty - ty0), computed exactly in 44-bit signed arithmetic. Zs is
carried as 44-bit signed.

Error bound. abs(Gx - gx) < 1 and abs(Gy - gy) < 1, the floor adds less than
1, and every corner lies less than 64 tiles from vertex 0 in each axis,
so Z differs from the true plane by less than 64 + 64 + 1 = 129 units,
about half a depth step. The bound used below is one depth step,
EB = 256 units.

Corner depths
-------------

A corner value Z is reduced to 16 bits in two ways, each then clamped
to 0 to 0xFFFF:

- near(Z) = floor((Z - EB) / 65536), used for the triangle under test;
- far(Z) = ceil((Z + EB) / 65536), used when the triangle is stored.

The tested triangle is thus never farther than its true plane, and an
occluder never nearer. Clamping keeps both directions safe: an occluder
corner clamped to 0xFFFF can cull nothing, and a triangle corner clamped
down is nearer than its plane.

Setup record
------------

The record is 365 bits, bit 0 first, in the layout below. A clear record
has kind = 1 and carries nothing else the slices read.

============  ===========  ===============================================
Bits          Field        Meaning
============  ===========  ===============================================
[0]           kind         0 triangle, 1 clear
[16:1]        id           triangle ID
[17]          no_store     triangle flag
[18]          no_cull      triangle flag
[19]          cull_en      CTRL.cull_enable sampled when the triangle was accepted
[20]          steep        depth plane out of range, never culled or stored
[26:21]       tx0          clipped bounding box, tiles, inclusive
[32:27]       tx1
[38:33]       ty0
[44:39]       ty1
[80:45]       e0           edge 0 at corner (tx0, ty0), 36-bit signed
[97:81]       a0           17-bit signed
[114:98]      b0           17-bit signed
[150:115]     e1           edge 1
[167:151]     a1
[184:168]     b1
[220:185]     e2           edge 2
[237:221]     a2
[254:238]     b2
[298:255]     zs           Z at corner (tx0, ty0), 44-bit signed, 24.8
[331:299]     gx           depth step per tile in x, 33-bit signed, 24.8
[364:332]     gy           depth step per tile in y, 33-bit signed, 24.8
============  ===========  ===============================================

Bounding box
------------

The box is taken from the vertices: tx0 = floor(min x / 1024),
tx1 = floor(max x / 1024), and the same in y. It is clipped to the
frame, 0 to width - 1 and 0 to height - 1. A triangle whose box is empty
after clipping produces no record, and is counted with the degenerate
ones.

Slice ownership, banks and walk
-------------------------------

Slice k owns the tiles with tx mod 2 = k mod 2 and ty mod 2 = k div 2.
In the slice's local grid (lx = tx div 2, ly = ty div 2) a tile's bank
is (lx + ly) mod 2 and its address is (30 ly + lx) div 2. Each bank
holds 255 tiles, at addresses 0 to 254.

A slice walks its own tiles of the box in serpentine order. Rows run
from the first own ty at or above ty0, in steps of 2, to ty1. The first
row runs west to east, and each further row runs opposite to the one
before. Every step changes lx or ly by one, so consecutive tiles of one
record always lie in different banks. A record with no own tile is
skipped in one cycle.

Occluder set
------------

Each tile keeps four slots. A slot holds four 16-bit corner depths,
corner order (tx, ty), (tx+1, ty), (tx, ty+1), (tx+1, ty+1), and a
16-bit score, the largest of its four corners. An empty slot holds
0xFFFF in all five fields. A clear writes empty slots to every tile.

The word layouts are below. Corner c of slot s is bits [16c +: 16] of
the slot's 64-bit half word.

=======================  ==============================  ===========================
Macro (each bank)        Bits [63:0]                     Bits [127:64]
=======================  ==============================  ===========================
depth A (256x128)        slot 0 corners                  slot 1 corners
depth C (256x128)        slot 2 corners                  slot 3 corners
score (256x64)           slot s score at [16s +: 16]     (64 bits only)
=======================  ==============================  ===========================

Occluder test
-------------

For a triangle record and one of the slice's tiles, with the set as
last written for that tile:

- near_c = near(Z at corner c), far_c = far(Z at corner c);
- cull_ok = cull_en and not steep (and, after the ECO, not no_cull);
- culled = cull_ok and touched and some slot s has occ[s][c] < near_c
  for all four corners c (strictly);
- the pair (tile, id) is emitted when touched and not culled;
- victim = the slot with the largest score, the lowest index on a tie;
- score_t = the largest far_c;
- replace = cull_en and not steep (and, after the ECO, not no_store)
  and fully covered and no slot hides it and score_t < score[victim];
- on replace, the victim slot takes far_0 to far_3 and score_t.

A later triangle on the same tile sees the set after every earlier
triangle's replacement, exactly as if tiles were tested one at a time
in input order.

Bin word
--------

bin_data carries four lanes of 28 bits. Lane k at [28k +: 28] is
{valid, tile[10:0], id[15:0]} with id at the low end, and carries pairs
of slice k only. bin_valid is the OR of the four lane valid bits.

Units and pipeline
==================

Setup partition
---------------

Triangles enter a 64-entry input queue of three fakeregfile_64x64
macros, 192 bits an entry. Bits [185:0] hold tri_data, bit 186 the
cull_en sampled at acceptance, bit 187 marks a clear entry. A clear
entry carries the next frame size in bits [5:0] (width) and [13:8]
(height). tri_ready is a register and is low while the queue cannot take
one more triangle after those already accepted, while cfg_run is low,
and in the cycle in which a clear entry is written.

The setup pipeline pops one entry every two cycles and shares its
multipliers and one divider between the two cycles of a triangle. A
clear entry sets the frame size used for clipping from its own bits and
leaves as a clear record. Records leave on rec_valid and rec_ready.

Input queue access
~~~~~~~~~~~~~~~~~~

The three macros of the input queue share their enables and addresses,
and each holds one 64-bit third of every entry. An entry is written at
the write pointer in the cycle in which its triangle is accepted or its
clear entry is written. Every entry, clear entries and dropped triangles
included, is read twice and in order on the one read port: early, when
the pipeline starts it, and late, 19 advancing cycles later. Reads come
only in cycles in which the pipeline advances. The enables are low in
every other cycle, so each macro is written once and read twice per
entry.

Divider clocking
~~~~~~~~~~~~~~~~

The divider forms the two gradients of an entry in a pipeline of 13
register stages, each behind a clock gate of its own. Every stage takes
gx in the first of its two cycles and gy in the second. Cycles are counted
in advancing cycles from the entry's early read, which is cycle 0, as for
the late read in cycle 19. The stages and the cycles in which their
clocks run are listed below.

========  ==============================================  ================
Stage     Content                                         Clock runs in
========  ==============================================  ================
1         two quotient digits                             cycles 8 and 9
2 to 11   three quotient digits each                      cycles 7 + k and
                                                          8 + k, stage k
12        remainder sign, quotient and area magnitude     cycles 19 and 20
13        gradient and area magnitude                     cycles 20 and 21
========  ==============================================  ================

Every entry counts, clear entries and dropped triangles included, since
the pipeline does not tell them apart before the late read. Outside
reset each gate is therefore open in exactly two cycles per entry and
closed in every other cycle.

Broadcast and credits
---------------------

The top's broadcast unit takes records from setup. It holds a credit
counter for each slice, preset to the record queue depth, and issues a
record only when all four are nonzero. The depth may lie from 2 to 6.
It is set to 6, the depth that brings the slice nearest its planned
size, because the slice synthesized to about half of the 22,000 cells
planned at depth 4 and an entry costs about 650 cells. The workload and
peak figures are measured at depths 4 and 6. The broadcast register drives
slices 0 and 1, and a repeater register drives slices 2 and 3. Each
slice pulses rec_credit when it pops a record. The pulses of slices 2
and 3 pass one register. The credit round trip is at most six cycles,
so four queue entries sustain one record every two cycles.

Slice partition
---------------

The slice handles one tile per cycle in the stages below.

=====  =================================================================
Stage  Work
=====  =================================================================
RQ     record queue of RECORD_QUEUE_DEPTH entries in flip-flops (6)
WK     tile walker, serpentine
EV     edge values and depths at the four corners by incremental steps,
       touch and full cover, near and far corner depths, bank and
       address, SRAM read issued
RD     SRAM access; victim of the read set from its scores; read data
       registered at the macro channels
TS     occluder loop: bypass, 16 corner compares, cull, replace, next victim
WB     write-back of a changed set; surviving pair into the output FIFO
=====  =================================================================

The set used in TS is the read data, unless the tile in WB or the one
retired from WB in the cycle before holds the same tile; the younger of
the two wins. The only stall is a write in WB to the bank that EV reads
in the same cycle. The write goes first, and EV and every stage before
it hold for that cycle, which leaves a bubble in RD. When the write is
to the tile two ahead of EV's in the same record and the tile between
them is in RD, EV and every stage before it hold for a second cycle. A
single bubble would bring the next tile into EV while the tile two ahead
of it, in the same bank, is in WB, so the stall could repeat to the end
of the record. Both cycles count as stall cycles. Consecutive tiles of
one record lie in different banks, so a stall against an earlier tile of
the same record needs a single bubble between two of its tiles. Only a
one-cycle stop of the walker for the output FIFO and a stall against an
earlier record leave one, and each causes at most one such stall. The
victim for each possible replaced slot is computed in parallel with the
compares, so the replace decision only selects. The walker starts the
next record's first tile in the cycle after the last tile of the
previous one.

A clear record waits until the pipeline is empty and then writes empty
sets to all 256 addresses of both banks, one address a cycle.

Memory access
~~~~~~~~~~~~~

The three macros of a bank share one address. They are enabled only in
the cycles listed below, and all six enables are low in every other
cycle.

=======  ===================================  =====================================  ======================
Access   Cycle                                Macros of the bank                     Address
=======  ===================================  =====================================  ======================
Read     a tile leaves EV, that is, EV holds  depth A, depth C and score of the      the tile's
         it and does not stall                tile's bank                            address
Write    WB holds a tile that replaces a      score, and depth A for slots 0 and 1   the tile's address
         slot                                 or depth C for slots 2 and 3
Clear    every cycle of a clear               all six, written                       0 to 255
=======  ===================================  =====================================  ======================

A write to the bank that EV reads stalls EV, so a read and a write
never meet in one bank. Each own tile is read once, and the read data
stays at the macro's output until the next read of that macro. Per
slice, each macro kind is therefore read once for every tile walked and
written once for every replace of one of its slots, plus 512 times for
every clear.

Surviving pairs enter an output FIFO of 8 entries and leave on res_valid
and res_data, one per cycle, against credits that the top's lane FIFO
returns on res_credit. The walker issues a tile only while the FIFO's
registered free count exceeds the tiles in EV, RD, TS and WB plus one,
so no pair is ever pushed into a full FIFO.

Merge and output
----------------

Each lane has an 8-entry FIFO beside the bin port, fed from its slice
over two registers in the south strip, with credits returned over two
registers. bin_data and bin_valid come from an output register that
loads only when it is empty or its content is taken. It then takes the
head of every lane FIFO that holds a pair, so the lane mask and data
stay fixed while bin_ready is low.

Control and counters
--------------------

The AHB-Lite slave and register file run on clk_fabric. The control
word {cull_enable, width, height, clear} crosses to clk_core by a
four-phase request and acknowledge handshake, and a counter snapshot
crosses back by a second one. The data of each crossing sits in a hold
register that no reset clears and that loads only while no transfer is
in flight.

In clk_core, cull_enable applies to every triangle accepted after the
control word arrives. A control word with clear set inserts a clear
entry, with its frame size, into the input queue between two accepted
triangles. The acknowledge returns once the control word has taken
effect at the triangle port, and STATUS.pending is set from the write
until then.

Only levels cross between the two domains, each through a two-flop
synchronizer, and each handshake is a full round trip in which every
step waits for the other side's answer. Neither crossing relies on one
clock being faster than the other.

Resets
======

rst_core_n and rst_fabric_n assert asynchronously and release through
two-flop synchronizers in the top. rst_core_n reaches no register other
than its synchronizer. rst_fabric_n, which AHB-Lite releases
synchronously to HCLK, also clears the 14 address-phase registers of
the AHB-Lite slave directly, so its recovery and removal there are timed
against clk_fabric. The core reset then passes two
register stages to every partition and to the top's own clk_core logic,
equal in depth. tri_ready and bin_valid are registers reset by copies at
that depth, so they are low while the logic behind them is in reset.
Clock gates are open while their domain is in reset, except the gates
of the two crossing hold registers, which no reset may load.

A core reset alone empties every core-side queue and pipeline, clears
the counters, drops the core's control state, and raises the core's
config-needed level. While it is high, tri_ready stays low. The register
file sends its control word, with clear set, whenever it sees that level
and no transfer is in flight, also after its own reset. Its arrival
inserts a clear entry, so the occluders are cleared before the first
record after every core reset.

The acknowledge of each crossing has no reset. It falls only once the
core has seen the request fall, so a core reset never ends a handshake
early. A request still high after the core reset is taken again, and a
snapshot that the core had copied before the reset completes with the
counters of that copy.

A fabric reset alone returns the register file to its defaults and
withdraws a request in flight. The core keeps binning with the
configuration it holds, or takes the withdrawn word if its
synchronizer had already passed the request. A clear taken that way is
written but not acknowledged. Because the core can see a withdrawn
request only after the fabric reset has ended, each crossing sets a
flush level during the reset. The core returns it once it has seen the
request low, and the fabric clears it on that answer. Until the
returned level has fallen again, no control word loads into the hold
register, STATUS.snapshot_busy reads 1 and the counters are refused.
This lasts about three cycles of each clock after the register file
leaves reset, and at least its first three clk_fabric cycles. The
flush level stays set through the reset. With the reset lengths below,
the core's answer is high when the reset ends, so the flush level
falls at the end of the register file's first cycle. The core then
takes three clk_core edges to return it low, and the fabric sees that
at the second clk_fabric edge after them, at the end of the third
cycle at the earliest.

The AHB address-phase registers are reset directly by rst_fabric_n,
whose release AMBA AHB requires to be synchronous to HCLK, so an access
in the first cycle after it is captured. Its data phase is held with
ahb_hreadyout low until the register file has left reset.

The minimum reset lengths are four clk_core cycles for rst_core_n,
with clk_core running, and for rst_fabric_n four clk_fabric cycles and
four clk_core cycles, with both clocks running. Four cycles of a
reset's own clock cover the two-flop synchronizer, the two-stage
pipeline of the core reset and one active edge at the reset registers,
with one cycle of margin. The returned level of a flush has no reset,
so a fabric reset must also last until the core has seen the new flush
level, or an answer left from the previous flush ends the new flush
early. The reset sets the flush level within its first clk_fabric
cycle, the core answers it about three clk_core cycles later, and the
fabric first samples the answer one clk_fabric cycle after the
release, so four cycles of each clock cover both at any ratio. The
control crossing's request, however, is cleared by the fabric reset
only at a clk_fabric edge, and a core that leaves reset before that
edge can take the unreset hold register as a control word. While
rst_fabric_n is low, rst_core_n may therefore rise only after
clk_fabric has risen at least once with rst_fabric_n low. With these
conditions both lengths hold at any ratio of the two periods. A core
reset shorter than about two clk_fabric cycles can pass without
STATUS.core_in_reset rising. The clear is sent all the same, because
the config-needed level stays high until its entry is written.

The supported clock periods are listed below.

===========  ==========  ==========  ==========================================
Clock        Minimum     Maximum     Limited by
===========  ==========  ==========  ==========================================
clk_core     1.000 ns    none        setup timing of the core paths
clk_fabric   2.5 ns      none        setup timing of the AHB-Lite paths
===========  ==========  ==========  ==========================================

Any ratio of the two periods is supported, with the reset order and
lengths above, including the equal periods of shift and a slow
clk_core at bring-up. A slower clock only lengthens a transfer, which
takes about three cycles of each clock each way.

Ports
=====

Top level
---------

The top-level ports are listed below. Each partition's other ports face
the south strip.

=================================  =====  ===========  ===================================================
Port                               Dir    Width        Use
=================================  =====  ===========  ===================================================
clk_core                           in     1            core clock
clk_fabric                         in     1            fabric clock, HCLK
rst_core_n                         in     1            core reset, asynchronous assertion
rst_fabric_n                       in     1            fabric reset, HRESETn
tri_valid                          in     1
tri_data                           in     186          triangle word
tri_ready                          out    1            registered
bin_valid                          out    1            registered
bin_data                           out    112          four lanes
bin_ready                          in     1
ahb_hsel                           in     1
ahb_htrans                         in     2
ahb_hwrite                         in     1
ahb_hsize                          in     3
ahb_haddr                          in     12           4 KB register space
ahb_hwdata                         in     32
ahb_hready                         in     1            HREADY of the bus
ahb_hreadyout                      out    1
ahb_hresp                          out    1
ahb_hrdata                         out    32
scan_en                            in     1
scan_in                            in     12           chains 0-1 setup, 2k+2 and 2k+3 slice k, 10 top core, 11 top fabric
scan_out                           out    12
=================================  =====  ===========  ===================================================

Setup partition
---------------

genet_setup's ports are listed below.

=================================  =====  ===========  ===================================================
Port                               Dir    Width        Use
=================================  =====  ===========  ===================================================
clk_core                           in     1
rst_n                              in     1            synchronous, active low
tri_valid                          in     1
tri_data                           in     186
tri_ready                          out    1            registered
cfg_run                            in     1            0 holds tri_ready low
cfg_cull_enable                    in     1            sampled with each accepted triangle
cfg_clear                          in     1            one-cycle pulse: insert a clear entry
cfg_frame_width                    in     6            frame size carried by that clear entry
cfg_frame_height                   in     6
rec_valid                          out    1
rec_data                           out    365          setup record
rec_ready                          in     1
evt_triangle                       out    1            pulse: triangle accepted
evt_dropped                        out    1            pulse: degenerate or empty box, no record
evt_clear                          out    1            pulse: clear entry written into the input queue
scan_en                            in     1
scan_in                            in     2
scan_out                           out    2
=================================  =====  ===========  ===================================================

The input queue keeps one entry free for a clear, so triangles fill at
most 63 entries. After cfg_clear, setup writes the clear entry within
four cycles, or, if an earlier clear still holds that entry, as soon as
an entry frees, and pulses evt_clear in that cycle. The frame size is
captured with the cfg_clear pulse. A clear entry holds zero in every
bit but the marker and the frame size. A second cfg_clear never arrives
before evt_clear. tri_ready follows cfg_run one cycle late, and
evt_triangle pulses one cycle after the accept.

Slice partition
---------------

genet_slice's ports are listed below. rec_valid carries a record with
no ready: the top sends only against credits.

=================================  =====  ===========  ===================================================
Port                               Dir    Width        Use
=================================  =====  ===========  ===================================================
clk_core                           in     1
rst_n                              in     1            synchronous, active low
slice_index                        in     2            tied at the top
rec_valid                          in     1
rec_data                           in     365
rec_credit                         out    1            pulse: a record popped from the queue
res_valid                          out    1
res_data                           out    27           {tile[10:0], id[15:0]}
res_credit                         in     1            pulse: one lane FIFO entry freed
evt_tile                           out    1            pulse: an own tile tested
evt_pair                           out    1            pulse: a pair into the output FIFO
evt_culled                         out    1            pulse: a touched tile culled
evt_replace                        out    1            pulse: an occluder replaced
evt_stall                          out    1            pulse: a bank stall cycle
scan_en                            in     1
scan_in                            in     2
scan_out                           out    2
=================================  =====  ===========  ===================================================

In the RTL, scan_out is driven low. Scan chains are stitched in the
layout, and scan is full. A flip-flop with an asynchronous reset gets a
scan multiplexer ahead of its D input, so the tester holds both resets
high during shift. Only the four flip-flops of the two reset
synchronizers stay off the chains, because a chain through them would
release a domain's reset while the chain shifts.

Register map
============

The registers are 32 bits wide and are reached by word accesses only.
Any access with ahb_hsize other than word, or with ahb_haddr[1:0]
nonzero, gets a two-cycle ERROR response and has no effect. Addresses
that the table does not list read as zero, ignore writes and respond
OKAY. The registers are listed below.

=======  ============  ====  =============  ==============================================================
Offset   Name          Acc   Reset          Fields
=======  ============  ====  =============  ==============================================================
0x000    CTRL          RW    0x00000001     [0] cull_enable
0x004    FRAME         RW    0x0022003C     [5:0] width in tiles, [21:16] height in tiles
0x008    CLEAR         WO    0              writing 1 to [0] sends a clear with FRAME's size
0x00C    STATUS        RO    0              [0] pending, [1] core_in_reset, [2] snapshot_busy
0x010    SNAPSHOT      WO    0              writing 1 to [0] takes a snapshot of the counters
0x020    TRIANGLES     RO    last snapshot  triangles accepted
0x024    DROPPED       RO    last snapshot  triangles that gave no record
0x028    TILES         RO    last snapshot  own tiles tested, all slices
0x02C    PAIRS         RO    last snapshot  pairs emitted by the slices
0x030    CULLED        RO    last snapshot  touched tiles culled
0x034    REPLACED      RO    last snapshot  replace events, an empty slot included
0x038    STALLS        RO    last snapshot  bank stall cycles, all slices
0x03C    CLEARS        RO    last snapshot  clear entries inserted
=======  ============  ====  =============  ==============================================================

No reset clears the snapshot, so the counter registers are undefined
after power-up until the first SNAPSHOT completes, and a fabric reset
leaves them. CLEAR and SNAPSHOT read as 0. Bits outside the listed
fields read 0 and ignore writes (CTRL[31:1], FRAME[15:6] and [31:22],
STATUS[31:3]).

A FRAME write saturates each field to 1 to 60 (width) or 1 to 34
(height). The frame size takes effect with the next clear. A CTRL or
CLEAR write starts a control transfer and sets STATUS.pending until the
word has taken effect at the triangle port. A write while a transfer is
in flight is held in the register file and sent after it.

The counters are 32 bits, wrap, and are cleared by a core reset. They
are read from a snapshot held on the core side. An access to a counter
or to SNAPSHOT while the core domain is in reset, or to a counter while
a snapshot is in flight, gets ERROR, at most one wait state late.

Workload and peak runs
======================

The workload has 2,000 triangles from the generator in tests/cases with
seed 1, over a 60 x 34 tile frame with culling on and the output always
ready. One random stream is drawn per triangle in a fixed order. W and
H are uniform in 2 to 8 tiles, then tx0 in 0 to 60 - W and ty0 in 0 to
34 - H. Vertex 0 takes an x in the box's first tile column, vertex 1 in
its last, and vertex 2 anywhere in the box. In a random order of the
three vertices, the first takes a y in the first tile row, the second
in the last, and the third anywhere. Coordinates are whole 1/16-pixel
units, depths are uniform over 0 to 0xFFFFFF, both flags are 0, and IDs
count from 1.
The figure tile_tests_per_cycle counts every own tile walked by the four
slices, including tiles that a triangle does not touch, over the cycles
from the first triangle accepted to the last pair sent.

The peak run sends large triangles that cover 16 x 16 tiles or more and
prints peak_tile_tests_per_cycle over a steady 512-cycle window.

Targets
=======

The block is signed off against the targets below, at every level of
the hierarchy, in both revisions.

=======================================  =====================================================
Target                                   Value
=======================================  =====================================================
Core clock                               1.0 GHz (1.000 ns) at SS, 0.63 V, 100 C, 5% OCV
Hold                                     met at SS, TT and FF
Fabric clock                             400 MHz, asynchronous to the core
Scan shift                               100 MHz, both clocks
Uncertainty                              35 ps setup, 8 ps hold
Triangle input and tri_ready output      0.500 ns
Bin output and bin_ready input           0.445 ns
AHB-Lite, each way                       1.100 ns
Outline                                  5:1, top 650 x 130 um
Level outlines                           slice 134.352 x 97.44 um, setup 63.072 x 109.296 um
Utilization                              slice 52%, setup 54%, routed, each within 1 point
Channels between partitions              at most 12 um
Layers                                   partitions M1 to M6, top M1 to M7
SLVT cells                               at most 25% of cells per level
Static IR drop                           3% per rail, 1.5% to each partition and 1.5% to the top
Throughput                               4 tile tests per cycle at peak, 3.2 on the workload
Block power                              at most 165 mW at TT on the workload
=======================================  =====================================================

SRAM power is taken as 3 mW per 256x128, 2 mW per 256x64 and 1.5 mW per
64x64, from typical-only models, so power and IR drop are estimates.

Power budget
------------

The block's power is taken at TT over the whole workload run, in mode
func, from the final netlists with extracted parasitics and the
activity of that run at 1.0 GHz. It counts the cells' internal,
switching and leakage power, the clock trees and gates, the macros'
Liberty power, and the fixed SRAM estimate above for each macro. It
leaves out glitches, the SRAMs' real power, which their typical-only
models do not give, and everything outside the block. The budget of
165 mW is shared out by level as below, with the fixed SRAM estimate
shown apart from the rest of each level.

=============  ======  =================  ===============  ==============
Level          Count   Fixed SRAM (mW)    Rest (mW)        Level (mW)
=============  ======  =================  ===============  ==============
Slice          4       16.0 each          19.0 each        35.0 each
Setup          1       4.5                15.5             20.0
Top's own      1                          5.0              5.0
Block                  68.5               96.5             165.0
=============  ======  =================  ===============  ==============

Each macro's clock pin runs only in the cycles in which that macro's
enable is high (ce_in of a fakeram, ren_in or wen_in of a register
file's read or write clock), through a clock gate of its own that is
open in shift mode and while the partition is in reset. The macros are
enabled only in the cycles given above for each partition, so this
changes nothing that they store or return.
