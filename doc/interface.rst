===========================
Genet-BIN Interface
===========================

.. sectnum::

Overview
========

Genet-BIN has three interfaces: the triangle link from primitive
assembly, the bin link to the bin-list writer, and an AHB-Lite slave
for control. The triangle and bin links run on clk_core, the AHB-Lite
slave on clk_fabric. This document states what is seen at the ports and
registers. Formats of the triangle word, the bin word and the registers
are those of the specification.

Triangle link
=============

A triangle is transferred at a rising edge of clk_core where tri_valid
and tri_ready are both high. tri_data must be stable while tri_valid is
high and tri_ready low. tri_valid may fall again before a transfer.
tri_ready is driven from a register and does not depend on tri_valid in
the same cycle.

tri_ready is low:

- while the core domain is in reset;
- after a core reset, until the clear entry that the resent control
  word inserts has been written into the input queue;
- while the input queue cannot take one more triangle;
- in the cycle in which a clear entry is written into the queue.

Triangles are processed in the order in which they are accepted. A
degenerate triangle, or one whose bounding box lies outside the frame,
produces no pair and is counted in DROPPED.

Bin link
========

A transfer takes place at a rising edge of clk_core where bin_valid and
bin_ready are both high. Each transfer carries up to four pairs, one
per lane, and lane k carries only tiles of slice k. A lane whose valid
bit is low carries no pair. Its other bits hold stale data and must be
ignored.

bin_valid and bin_data come from one output register. Once bin_valid
is high, neither bin_valid nor any bit of bin_data changes until the
transfer takes place. A pair that reaches its lane while a transfer
waits joins a later transfer.

Pairs of one tile leave in the order of their triangles' acceptance.
Pairs of one lane leave in record order, and within a record in the
slice's walk order. The order of pairs of different lanes is free.
bin_valid is low while the core domain is in reset.

Control
=======

Register access
---------------

The slave follows AMBA AHB-Lite. Only 32-bit word accesses are
supported. Only ahb_htrans[1] is decoded, so NONSEQ and SEQ are both
transfers and IDLE and BUSY are not. A transfer is captured in the
address phase at a rising edge where ahb_hsel, ahb_htrans[1] and
ahb_hready are all 1.

Whether an access is answered OKAY or ERROR is decided at its address
phase, from the address, ahb_hsize and the register file's state in that
cycle. A counter or SNAPSHOT access is checked again in its first
data-phase cycle. If STATUS.core_in_reset has risen by then, it answers
one OKAY wait state and then the two-cycle ERROR, with no effect. An
access captured while the register file is still in reset is
decided later, as section Access timing describes. The responses are
listed below.

=====================================================  ====================================================
Access                                                 Response
=====================================================  ====================================================
ahb_hsize other than word, or ahb_haddr[1:0] nonzero   two-cycle ERROR, no effect
counter or SNAPSHOT while STATUS.core_in_reset is 1    two-cycle ERROR, no effect
counter while STATUS.snapshot_busy is 1                two-cycle ERROR
address not in the register map                        OKAY after one wait state, reads zero, writes
                                                       ignored
captured while the register file is still in reset     OKAY wait states until it leaves reset, then
                                                       decided as in the other rows
any other access                                       OKAY after one wait state
=====================================================  ====================================================

Access timing
-------------

Every access answered OKAY takes one wait state. A write takes effect at
the end of the first data-phase cycle, so an access whose address phase
is in the second data-phase cycle of the write sees the new value.
ahb_hrdata comes from a register that is loaded at the end of the first
data-phase cycle of a read, and is valid in the second. A refused access
answers the two-cycle ERROR and has no effect. The data-phase outputs
are listed below.

==========  ================  ===============  ===========
Response    Data-phase cycle  ahb_hreadyout    ahb_hresp
==========  ================  ===============  ===========
OKAY        first             0                0
            second            1                0
ERROR       first             0                1
            second            1                1
==========  ================  ===============  ===========

While rst_fabric_n is low, ahb_hreadyout is 1 and ahb_hresp is 0. The
address-phase registers are reset by rst_fabric_n directly, but the
register file leaves reset two clk_fabric cycles after rst_fabric_n
rises. An access captured in those cycles is held with ahb_hreadyout 0
and ahb_hresp 0 until the register file leaves reset. It is then decided
from the state at that time. The first cycle in which the register file
runs becomes the access's first data-phase cycle when the access is
accepted, and the two ERROR cycles follow that cycle when it is refused.

Control writes
--------------

Every write to CTRL starts a control transfer of the word
{CTRL.cull_enable, FRAME, clear} to clk_core, also when it writes the
value that CTRL already holds. A write of 1 to CLEAR[0] starts one as
well, and a write of 0 to CLEAR does nothing. STATUS.pending is set from
the write and falls once the word has taken effect at the triangle port.
It is also 1 while the control word that the core asks for after a core
reset is in flight. A FRAME write alone starts no transfer.

The clear bit of the word is set when a CLEAR write is among the writes
that the transfer carries, or when the core has asked for its
configuration after a core reset. A write to CTRL or CLEAR while a
transfer is in flight is held in the register file and sent after it,
with the register values at that time. Several writes held during one
transfer leave as a single transfer.

A FRAME write stores only the fields [5:0] and [21:16], each saturated
to the range that the specification's register map gives. A field
written as 0 becomes 1, and a value above the limit becomes the limit.

CTRL.cull_enable is sampled with each accepted triangle. A triangle
accepted with it 0 is never culled and never stored as an occluder.

A clear is inserted between two accepted triangles. Triangles accepted
before it are tested against the old occluders, and later ones against
empty slots. The frame size travels with the clear and applies to every
triangle accepted after it.

Counters
--------

A write of 1 to SNAPSHOT[0] copies all counters at once into a snapshot
held on the core side, and a write of 0 does nothing. The counter
registers read that snapshot. STATUS.snapshot_busy is set from the
write until the copy is complete. A SNAPSHOT write while a snapshot is
in flight is held in the register file and sent after it, and
STATUS.snapshot_busy stays 1 until that second snapshot is complete.

Counter events pass registers on their way to the counters, so a
snapshot does not include the events of the last two or three clk_core
cycles before it is taken. They appear in the next snapshot.

A core reset clears the counters but not the snapshot. After a core
reset the counter registers therefore read the last snapshot taken
before it, until a new SNAPSHOT completes.

STATUS.core_in_reset passes a synchronizer into clk_fabric. It rises
about two clk_core plus two clk_fabric cycles after rst_core_n falls,
and falls about two clk_fabric cycles after the core logic has left
reset. The ERROR responses to core-side registers follow
STATUS.core_in_reset, not rst_core_n.

Driver rules
------------

The driver must follow these rules in both revisions:

- Draws with discard or with depth writes off are sent with
  CTRL.cull_enable at 0. In the functional ECO revision the triangle
  flags do the same per triangle.
- After a draw that writes depth with any depth test other than less or
  less-equal, the driver must issue a clear before the next triangle
  that may be culled. A stored occluder cannot be withdrawn when a later
  draw writes a farther depth.
- A change of frame size takes effect with the next clear.
- Before relying on a control write, the driver polls STATUS until
  pending is 0.
- Before reading the counters, the driver writes SNAPSHOT and polls
  STATUS until snapshot_busy is 0.

Resets
======

Each reset asserts asynchronously and is released through a
synchronizer. The effect of each is listed below.

=======================  ===================================================================================
Reset                    Effect
=======================  ===================================================================================
rst_core_n alone         Empties every core-side queue and pipeline, clears the counters and the core's
                         control state. tri_ready and bin_valid fall at the third rising edge of clk_core
                         after rst_core_n falls. A triangle taken before it is lost with the reset, and
                         at power-up the bin link carries no pair before it. After the reset, the
                         core asks for the control word. The register file sends it with clear set, and
                         tri_ready rises only once that clear entry is in the input queue. Register
                         values are kept, and the counter registers read the last snapshot until a new
                         SNAPSHOT.
rst_fabric_n alone       Returns the registers to their reset values and withdraws a control or snapshot
                         transfer in flight. The counter registers keep the last snapshot. The core keeps
                         binning with the control word it holds, unless it had already taken the
                         withdrawn one.
Both                     Both of the above. The register file sends its reset values once both have
                         ended.
=======================  ===================================================================================

rst_core_n must stay low for at least four clk_core cycles, with
clk_core running. rst_fabric_n must stay low for at least four
clk_fabric cycles and at least four clk_core cycles, with both clocks
running. While rst_fabric_n is low, rst_core_n may rise only after
clk_fabric has risen at least once with rst_fabric_n low. With these
conditions, both minimums hold at any ratio of the two clock periods.
A core reset shorter than about two clk_fabric cycles may not show in
STATUS.core_in_reset. The first triangle after a core reset can be
accepted in the first cycle in which tri_ready is high. An AHB access
in the first clk_fabric cycle after rst_fabric_n rises is captured and
completes once the register file runs, as section Access timing
describes.

For about three cycles of each clock after the register file starts to
run, the crossings check that the core has seen their withdrawn
requests. In that time STATUS.snapshot_busy reads 1 and the counters
answer ERROR, and a control or SNAPSHOT write is held and sent after
it. With the reset lengths above, the check lasts at least the first
three clk_fabric cycles in which the register file runs, at any ratio
of the clock periods. A STATUS read captured in the first cycle after
rst_fabric_n rises therefore reads snapshot_busy as 1, and a counter
access whose address phase lies in that read's second data-phase cycle
or in the cycle after it answers ERROR.

Conflicts
=========

Wherever two requests meet on one address or resource, the outcome is
listed below.

========================================================  ================================================================
Case                                                      Outcome
========================================================  ================================================================
Two triangles on one tile, back to back                   The second is tested against the set after the first's
                                                          replacement.
Write-back and read of one bank in the same cycle         The write goes first, and the slice stalls one or two
                                                          cycles. Only STALLS and throughput show it.
Clear written while triangles are in flight               Triangles accepted before the clear entry see the old
                                                          occluders, later ones empty slots.
Control write during a transfer                           Held and sent after the transfer, with the register values
                                                          at that time. Several held writes make one transfer.
CTRL write of the value already held                      Starts a control transfer like any other CTRL write.
SNAPSHOT write during a snapshot in flight                Held and sent after it. STATUS.snapshot_busy stays 1 until
                                                          the second snapshot is complete.
Control write during a core reset                         Sent when the core asks for its control word.
Counter or SNAPSHOT access during a core reset            ERROR, at most one wait state late, from when
                                                          STATUS.core_in_reset is 1.
Snapshot in flight when a core reset starts               The transfer completes after the reset, with the counters at
                                                          their reset value, unless the core had already copied them,
                                                          in which case it completes with that copy.
Access in the cycles after rst_fabric_n rises             Held with OKAY wait states until the register file runs,
                                                          then decided.
Fabric reset during a control transfer                    The transfer is abandoned. The core keeps its previous word
                                                          unless it had already captured the new one.
========================================================  ================================================================
