=================================
Genet-BIN Protocol Models
=================================

.. sectnum::

Design
======

Two Murphi models check the protocols of Genet-BIN ahead of their RTL.
The message model follows records from setup to the slices and pairs
from a slice to the bin link, with every credit loop between them. The
slice pipeline model follows one slice cycle by cycle from the walker
through EV, RD, TS and WB, with the two bank tables, the two bypass
sources, the bank stall, the clear and the output FIFO's stop rule.

Both models are synchronous. One rule firing is one clk_core cycle, in
which every register takes its next value from the values at the start
of the cycle. Whatever lies outside a model (setup's timing, the pace of
a walker, the result of a tile test, bin_ready) is a parameter of that
rule, so the checker tries every choice in every cycle. A message that
the receiving state does not expect fails an assertion: a record
arriving at a full record queue, a pair pushed into a full FIFO, a
credit counter counting past its preset, a read and a write on one
single-port bank in the same cycle.

Each model is checked in every state it can reach by the explicit
state checker rumur. The four kinds of property checked are listed
below.

==========  ====================================================================
Property    Meaning
==========  ====================================================================
Ownership   Every record queue entry and lane FIFO entry belongs to exactly one
            place at a time. Every own tile of a box is walked once by its own
            slice and maps to a set of its own.
Data        Every tile test sees its tile's set as last written. Every pair
            carries the record it came from.
Order       Records reach each slice in issue order, pairs leave each lane in
            the order they were made, and a slice tests its tiles in walk
            order, so each tile sees its triangles in input order.
Deadlock    From every reachable state the block can drain to idle, and no
            state is stuck.
==========  ====================================================================

Running the models
==================

The script model/murphi/run_models.sh translates each model with rumur,
compiles the verifier with ``gcc -O2 -mcx16`` and runs it under a time
limit. It installs nothing. It prints the states explored, the rules
fired and the run time of each model, and exits nonzero when rumur or
gcc fails, when a verifier reports an error or a cover that was never
hit, or when a verifier runs past its limit. The settings it reads from
the environment are listed below.

==================  ======================  ==========================================
Variable            Default                 Use
==================  ======================  ==========================================
MODEL_BUILD_DIR     /tmp/genet_murphi       generated C, verifiers and logs
MODEL_THREADS       4                       verifier threads
MODEL_TIME_LIMIT    300                     seconds per model
==================  ======================  ==========================================

The checker is Debian's rumur package. ``make model`` runs the script,
outside CI.

Message model
=============

Scope
-----

genet_messages.m holds the broadcast unit with a credit counter per
slice, the broadcast and repeater registers, the record queues, the
walkers' pops and the rec_credit pulses with their register, the
slice's res output onto the two strip registers, the lane FIFO, the two
credit return registers, the output register and the bin_ready
handshake.

Model slice 0 stands for slices 0 and 1, which are fed by the broadcast
register and return their credit pulses directly. Model slice 1 stands
for slices 2 and 3, fed by the repeater register, whose pulses pass one
more register. Slices of one group see the same records at the same
cycles and return credits with the same delay, so two slices cover every
timing that four produce. The only link between slices is the broadcast
unit's rule that all counters be nonzero. To one slice, a record held
back by another slice's counter looks the same as setup offering no
record in that cycle, and that choice is free in the model.

The lane path is modelled in full for slice 0 only. Every lane has the
same registers and credit loop, and the lanes meet only in the output
register. The other lanes appear as one valid bit in the output
register, chosen freely whenever the register loads, so lane 0 sees
every way in which the other lanes can fill or empty it.

Sizes
-----

The sizes of the model are compared with the specification's below.

=================================  ==============  ======
Item                               Specification   Model
=================================  ==============  ======
Slices                             4               2
RECORD_QUEUE_DEPTH                 4 (2 to 6)      2
Lane FIFO depth                    8               2
Lanes with the full path           4               1
Pairs per record in a slice        0 to 510        0 or 1
Marked records                     none            2
=================================  ==============  ======

A depth of 2 is the smallest at which a credit can return in the same
cycle as an issue and a queue can still be one entry from full. A lane
FIFO depth of 2 lets a credit return while a pair is sent, with two
pairs in flight.

Cycle timing
------------

The register delays of the model are listed below. A record issued by
the broadcast unit in cycle t is counted there in cycle t, so a credit
pulse of slices 2 and 3 is usable six cycles after the issue, as the
specification states.

=======================================================  ============
Event                                                    Cycle
=======================================================  ============
Broadcast unit issues, every counter counts down         t
Broadcast register holds it, slices 0 and 1 write it     t + 1
Repeater register holds it, slices 2 and 3 write it      t + 2
Earliest pop by slices 2 and 3                           t + 3
rec_credit pulse of slices 2 and 3                       t + 4
Top's register holds the pulse, the counter counts up    t + 5
Counter value usable for an issue                        t + 6
Walker sends a pair on res, the lane credit counts down  u
Strip registers hold the pair                            u + 1, u + 2
Lane FIFO holds it, the output register can take it      u + 3
Credit return registers hold the credit                  u + 4, u + 5
Lane credit usable again                                 u + 6
=======================================================  ============

Setup offers a record in any cycle in which rec_ready is high, with
rec_ready the AND of the nonzero counters. This covers every timing of
rec_valid, including setup's one record every two cycles. A clear
record is a record without pairs that holds the walker for any number
of cycles, which covers its wait for the pipeline and its 256 writes.
The slice's output FIFO, its stop rule and the pipeline between walker
and FIFO are left to the pipeline model. Here a walker sends a pair on
res only against a lane credit, and a busy walker may hold in any cycle.

Marks
-----

Records and pairs carry a mark, under the usual data-independence
argument. Setup marks at most one record 1 and one later record 2 and
every other record 0. The pair that slice 0 makes from a record carries
that record's mark as its ID. A record or pair that is lost, repeated or
overtaken shows on a marked one, since the model tries every choice of
which record is marked.

Checks
------

The checks of the message model are listed below.

====================================================  ===========  ==========================================
Check                                                 Kind         Property
====================================================  ===========  ==========================================
record issued without a credit                        assertion    ownership
record credit counter overflows                       assertion    ownership
record arrives at a full record queue                 assertion    ownership
lane credit counter overflows                         assertion    ownership
pair pushed into a full lane FIFO                     assertion    ownership
record queue entries conserved                        invariant    ownership
lane FIFO entries conserved                           invariant    ownership
record popped out of order                            assertion    order
pair delivered twice or never made                    assertion    data
pair overtaken or lost on its lane                    assertion    order
bin_valid lane mask changes while bin_ready is low    assertion    output register hold
bin_data changes while bin_ready is low               assertion    output register hold
every marked record and pair arrives                  invariant    data, order
pipeline drains                                       liveness     deadlock
====================================================  ===========  ==========================================

The two conservation invariants state that each queue entry is a credit
at the broadcast unit, a record on its way, a queued record or a pulse
on its way back, and likewise for each lane FIFO entry. A pair's ID is
the mark of the record that its walker popped, and the lane check then
proves that a pair leaves with the record it came from.

Collisions reached
------------------

Each collision below is a cover. A cover that is never hit fails the
run, so the model is seen to reach every one of them.

===============================================  ==================================================
Cover                                            Collision
===============================================  ==================================================
credit returns in the cycle of an issue          counters of slices 2 and 3 count down and up at once
only the repeated slices' counter at zero        counters of the two groups differ
record arrives at the last free queue entry      queue fills exactly
pair pushed into the last free lane entry        lane FIFO fills exactly
lane fills while bin_ready is low                a pair waits for the next transfer
===============================================  ==================================================

What the cut leaves out
-----------------------

The message model leaves out the following:

- Setup's input queue, its pace of one record every two cycles and its
  output register, all covered by the free offer.
- Lanes 1 to 3, apart from their valid bits in the output register.
- RECORD_QUEUE_DEPTH and lane FIFO depths above 2 in the scripted run,
  and with them the throughput of the credit loops.
- The slice pipeline, its output FIFO and the stop rule.
- The control word's clock crossing, the counters and the snapshot.
- Resets. A core reset empties every core-side queue, pipeline and
  counter at one register depth, which is the model's reset state.

Slice pipeline model
====================

Scope
-----

genet_slice_pipeline.m holds the walker of slice 0 with its serpentine
walk, the stage registers EV, RD, TS and WB, the register holding the
tile retired from WB in the cycle before, two banks of set memory, the
bypass, the bank stall, the clear, and the output FIFO with its
registered free count and the walker's stop rule.

Sizes
-----

The sizes of the model are compared with the specification's below.

=================================  ===================  =====================
Item                               Specification        Model
=================================  ===================  =====================
Frame                              60 x 34 tiles        3 x 3 tiles
Own tiles of the slice             510                  4 (local 2 x 2)
Banks x addresses                  2 x 255              2 x 2
Output FIFO depth                  8                    6
Clear writes                       256 cycles           2 cycles
Own tiles of a record              0 to 510             0, 1 or 4
=================================  ===================  =====================

The local grid uses the specification's bank and address formulas with
two local columns, so the four tiles fall on (bank, address) (0, 0),
(1, 0), (1, 1) and (0, 1) in walk order of the full box. A record takes
one own tile, all four, or none, and a clear record or an empty record
queue are the other choices. Records of two own tiles give walks that
the single tiles and the full box already produce, and were left out to
keep the run within its time limit. The box of four tiles holds the
serpentine turn. Records on one tile, back to back, fill the pipeline
with one tile and so reach both bypass sources and every stall.

A FIFO depth of 6 is the smallest at which the stop rule lets the walker
keep all four stages full (a free count of 6 exceeds 4 tiles plus one).
A depth of 8 gives the same collisions with more states (section on
results).

At reset the check also runs two static checks. It walks all 36 boxes of
the 3 x 3 grid for each of the four slices and asserts that every walk
visits each own tile of the box once, stays in the box and the slice,
and alternates banks between consecutive tiles. It maps all 510 local
tiles of the full 60 x 34 frame and asserts that no two share a bank and
address and that every address is below 255.

Cycle rules
-----------

The model's cycle rules follow the specification, and the RTL must keep
the detail given here:

- The walker issues a tile in cycle t, and the tile is in EV in t + 1.
  It issues only while its registered free count exceeds the valid
  tiles in EV, RD, TS and WB plus one, and no stall holds EV.
- EV presents the address, and the bank reads at the edge that ends EV.
  RD registers the data, which TS uses in the next cycle.
- WB writes at the edge that ends WB. A write in WB to the bank of the
  tile in EV holds EV and the walker for that cycle, and RD takes a
  bubble. When neither EV's tile nor RD's starts a record and TS is
  empty, the write is to the tile two ahead in EV's record, and EV and
  the walker hold for the next cycle too. RD, TS and WB never hold.
- TS takes the set and its victim from WB when WB holds the same bank
  and address, else from the retired register when it holds them, else
  from the read data. Both sources count whether or not they wrote.
- In every cycle the registered free count is the depth minus the FIFO
  occupancy of the previous cycle. WB pushes a surviving pair at the
  edge that ends WB.
- A clear record in the walker waits until EV to WB are empty, then
  writes empty sets to one address of both banks a cycle. The walker
  takes the next record in the cycle of the last write.
- The walker takes the next record in the cycle in which it issues the
  last tile of a record, and spends one cycle on a record with no own
  tile.

Set abstraction
---------------

A set is reduced to its age: the number of writes to its tile, up to 2,
that a copy has missed. The copy in memory, in RD or TS as read data,
and in WB and the retired register each carry an age. A replacement in
TS makes every other copy of that tile one write older and gives WB a
copy of age 0. The first write of a clear makes every stored copy
older, and each address it writes becomes age 0. A tile test is correct
exactly when the set it uses has age 0, which is the version number of
the set relative to the last write.

Checks
------

The checks of the pipeline model are listed below.

==========================================  ===========  ===============================================
Check                                       Kind         Property
==========================================  ===========  ===============================================
tile test sees an old set                   assertion    data, every bypass case
victim taken from an old set                assertion    data, victim with its set
pair pushed into a full output FIFO         assertion    ownership, stop rule
read and write on one single-port bank      assertion    ownership, stall rule
bank stall repeats at the next tile         assertion    stall rule, throughput
tile tested out of walk order               assertion    order
record starts without its first tile        assertion    order
tile carries another record                 assertion    data
no write lost                               invariant    data: idle pipeline, memory current
walk checks and frame table at reset        assertions   ownership
pipeline drains                             liveness     deadlock
==========================================  ===========  ===============================================

Order is checked without absolute counters. Each tile carries the
number of tiles, and of record starts, still to be tested ahead of it,
and every test counts them down. A tile lost, repeated or moved to
another record then fails at TS.

A stall is against the tile's own record when neither EV's tile nor a
tile in RD or TS starts a record, since WB then holds an earlier tile of
the same record. The model notes whether the tile in EV met such a stall
and keeps that note for the tile after it. A stall against the own
record at the next tile of the same record fails the check, since that
is the pattern in which the slice tests one tile every two cycles.

Collisions reached
------------------

The covers of the pipeline model are listed below.

==========================================  =====================================================
Cover                                       Collision
==========================================  =====================================================
bank stall at a record's first tile         write in WB to the bank EV reads, new record
bank stall at a later tile of a record      the same after a record's first tile
bank stall against the tile's own record    WB holds an earlier tile of EV's record
second cycle of a stall                     EV holds after a stall against the tile two ahead
walker held by the output FIFO              stop rule active
both bypass sources hold the tile           younger source wins
set from the retired tile                   second bypass source used
pair pushed into the last free entry        the stop rule fills the FIFO exactly
==========================================  =====================================================

What the cut leaves out
-----------------------

The pipeline model leaves out the following:

- The corner depths, the compares, the cull and replace decisions and
  the victim's choice, which the reference model and the bench cover.
  A tile test may cull, survive or replace in any cycle.
- Slices 1 to 3 in the cycle model. Their walks are checked at reset.
- Boxes of two own tiles and boxes larger than the 3 x 3 grid.
- The record queue, which appears as a free choice of the next record.
- The lane side of the output FIFO, which appears as a free pop.
- FIFO depths other than 6 in the scripted run, and throughput apart
  from the check that stalls do not repeat from tile to tile.
- Arbitrary memory content after reset, since every core reset is
  followed by a clear before the first record.

Results
=======

The figures below come from one run of model/murphi/run_models.sh with
rumur 2025.02.02 and 4 threads on the project's build machine, which
other jobs shared.

=====================  ==============  ==============  =========  ============
Model                  States          Rules fired     Seconds    Result
=====================  ==============  ==============  =========  ============
genet_messages         209,526         3,184,637       38         no error
genet_slice_pipeline   513,400         9,114,563       106        no error
=====================  ==============  ==============  =========  ============

Most of each run proves the liveness property, which rumur does in one
thread after the search. Each model was also run once at a size closer
to the specification's, with the size changed in a copy, and the
pipeline model with the other stall rules of the findings, as listed
below. The two size runs do not fit the five-minute limit of the script.

=====================  =====================================  ==============  =========  ==========
Model                  Change                                 States          Seconds    Result
=====================  =====================================  ==============  =========  ==========
genet_messages         RECORD_QUEUE_DEPTH 4                   1,461,468       384        no error
genet_slice_pipeline   FIFO_DEPTH 8                           928,257         247        no error
genet_slice_pipeline   second cycle after every stall         538,041         112        no error
genet_slice_pipeline   second cycle whenever RD holds the     513,564         105        no error
                       tile before EV's in the same record
=====================  =====================================  ==============  =========  ==========

Fault runs
==========

Each model was run with one rule broken in a copy, to show that it
catches the fault. The copies are not kept. Each run stopped at the
first error, with the shortest trace from one thread. The runs are
listed below.

====  =====================  ===================================================  ============================================  ========
Run   Model                  Rule broken                                          Error                                         States
====  =====================  ===================================================  ============================================  ========
F1    genet_messages         output register also loads a lane that fills         bin_valid lane mask changes while bin_ready   1,894
                             while bin_ready is low                               is low
F2    genet_messages         broadcast unit looks at slice 0's counter only       record issued without a credit                218
P1    genet_slice_pipeline   walker issues while free count exceeds tiles in      pair pushed into a full output FIFO           715,886
                             EV to WB (one too loose)
P2    genet_slice_pipeline   retired bypass source dropped                        tile test sees an old set                     129,891
P3    genet_slice_pipeline   older bypass source wins                             tile test sees an old set                     157,778
P4    genet_slice_pipeline   bank stall dropped                                   read and write on one single-port bank        13,526
P5    genet_slice_pipeline   clear starts without waiting for EV to WB            tile test sees an old set                     135,365
P6    genet_slice_pipeline   every stall takes one cycle, the first               bank stall repeats at the next tile           499,464
                             specification's rule
====  =====================  ===================================================  ============================================  ========

Runs P1 to P5 were made on the pipeline model with the first
specification's stall rule, and their traces are given below. The same
five faults were then put into copies of the present model, and each was
caught by the same check, at 707,727, 46,746, 279,642, 3,067 and 151,146
states, with traces of other sequences. Run P6 was made on the present
model.

The traces below give tiles as local (lx, ly) of slice 0 and records by
their own tiles. Tile (0, 0) is bank 0, address 0. Cycle 0 is the first
cycle after reset. Each trace but P6's is also a bench test against
the correct design.

P1, stop rule one too loose. Seven records each cover tile (0, 0)
alone, and every test survives without replacing. No lane credit
arrives, so the output FIFO never pops. The walker issues a tile in
each of cycles 1 to 7. The correct rule stops it at the seventh, when
the free count of 5 no longer exceeds four tiles plus one. The seventh
pair reaches WB in cycle 11 with the FIFO full. At depth 8 the same
sequence needs nine records. The bench test holds bin_ready low, sends
single-tile triangles on one tile of one slice and checks that every
pair arrives once bin_ready rises.

P2, retired source dropped. Two records cover tile (0, 0), issued in
cycles 1 and 3. The first replaces its set in TS in cycle 4 and writes
it in cycle 5. The second is read in EV in cycle 4, before that write,
and is in TS in cycle 6, when the first tile has left WB. Only the
retired register holds the new set. This is the spacing of two
single-tile triangles from setup at one record every two cycles. The
bench test sends a replacing triangle and then a triangle behind it on
the same tile and expects the second culled.

P3, older source wins. Three records cover tile (0, 0) and are issued
in cycles 1, 2 and 3. The first does not replace, the second does. In
the third's TS the retired register holds the first tile's set and WB
the second's new set, and the retired one is one write old. The bench
test needs three records on one tile back to back from the record
queue, after a large triangle has filled the queue.

P4, stall dropped. Two records cover tile (0, 0), issued in cycles 1
and 4. The first replaces, and its write in WB meets the second's read
in EV on bank 0 in cycle 5. The slice RTL carries an assertion that no
bank is read and written in one cycle.

P5, clear too early. Two records on tile (0, 0) are followed by a clear
record. The clear writes address 0 of both banks in cycle 5 while the
second record's tile is still in RD, so the clear takes effect before
that tile's test in cycle 6. The bench test sends a replacing triangle,
a triangle behind it on the same tile and a clear through CLEAR at once,
and expects the second triangle culled, then sends a third triangle
behind the same occluder and expects it not culled.

P6, one-cycle stalls. The full box, a record on tile (1, 1) alone and
the full box again are taken in cycles 0, 4 and 5. The first box's last
tile replaces, and the second box's second tile stalls against it in
cycle 8, which leaves one bubble behind the second box's first tile.
That tile replaces, and the box's third tile stalls against it in cycle
10. The box's second tile replaces too, and the box's fourth tile
stalls against it in cycle 12, where the check fails. Under the
specification's rule the box's third tile holds a second cycle in cycle
11, and the fourth tile passes. No bench test covers this trace yet.
Pairs and tile order are the same under both rules, and the bench
leaves STALLS unchecked, so only the cycle count shows the difference.

F1, output register loads under a stall. Slice 0's walker sends a pair
in cycle 3. In cycle 5 the output register loads with only the other
lanes' pairs, and bin_ready then stays low. Lane 0's pair is in its FIFO
in cycle 6, and the broken rule loads it into the waiting register,
which changes bin_valid's lane mask. The bench checks that bin_data and
bin_valid hold while bin_ready is low.

F2, one counter. Records are issued in cycles 0 and 3. In cycle 4 the
counter of slices 2 and 3 is zero, since their credit pulse for the
first record is still in the top's register, and the broken rule issues
a third record against slice 0's counter alone. The bench test sends
records back to back while slices 2 and 3 are busy with a large
triangle on their own tiles and checks that no record is lost.

Findings
========

Stalls repeat inside a record
-----------------------------

The first specification stated that EV and WB are three tiles apart, so
a stall occurs only where a new record starts, and held EV for one cycle
on every stall. That holds only while no gap enters the pipeline. A
stall holds EV and puts a bubble in RD. When the bubble lies between two
tiles of one record, the tile in WB is two tiles ahead of EV and so in
the same bank. If it writes, EV stalls again, which leaves the next
bubble in the same place. While every tile of the record replaces, each
later tile stalls once, and the slice tests one tile every two cycles
until a tile does not replace. No check failed, since every stall
followed the stall rule.

A single gap inside a record starts the pattern. Gaps come from a stall
at the second tile of a record, from a record with no own tile (skipped
in one cycle), from the record queue running empty for a cycle, and
from the walker's stop rule under backpressure. The sequences below
showed it under the first rule. They are for slice 0, with tiles as
local (lx, ly). The full box is the box over all four own tiles, walked
(0, 0), (1, 0), (1, 1), (0, 1).

- A record on tile (1, 0) alone, one cycle with the record queue empty,
  then the full box, every test replacing. The box's second tile
  stalls against the first record's write, its third against the box's
  first tile and its fourth against the box's second tile. The box
  takes seven cycles in EV for four tiles.
- A record on tile (0, 0) and then the full box, both tests of tile
  (0, 0) replacing. The box's third tile stalls against the first
  record's write and in the next cycle against the box's first tile.
- Two records on tile (0, 0), the first surviving, then the full box,
  with one pair waiting in the output FIFO of depth 6. The walker stops
  for one cycle before the box's fourth tile, which then stalls against
  the box's second tile when that replaces. At depth 8 the walker stops
  while three pairs wait.
- Four records on tile (0, 0), each replacing. The fourth stalls three
  cycles in a row.

The stall rule was changed in the specification. A stall against the
tile two ahead of EV's in the same record, with the tile between them
in RD, holds EV and the walker for a second cycle. Two bubbles then
follow each other, and the next tile meets a tile of the other bank in
WB. Every other stall takes one cycle. A single bubble that one leaves
inside a record, like one from the walker's stop, leads to at most one
stall against the own record, and that stall takes the second cycle.
The check "bank stall repeats at the next tile" holds the model to this,
and it fails under the first rule (fault run P6).

Two other rules were checked in copies of the model and pass every
check, as listed in the results. One holds a second cycle after every
stall, the other whenever RD holds the tile before EV's in the same
record. Both add cycles that the chosen rule does not. The first adds
one after every stall where a record starts. Both add one after a stall
against an earlier record at a record's second or third tile, which the
chosen rule follows with a stall against the own record only when the
tile before the stalled one replaced.

Registered free count
---------------------

The stop rule has no margin. The model takes the registered free count
in each cycle as the FIFO depth minus the occupancy of the previous
cycle, and the FIFO then fills exactly (cover "pair pushed into
the last free entry"). A free count that lags by one more cycle, or an
occupancy that is itself registered after the push, overflows the FIFO
under the same rule. The specification should define the registered
free count in these terms.

Decisions
=========

The decisions taken in the models where the specification left a
choice open are listed below. The RTL must match each one or the model
must change with it.

====  =======================================================  ==============================================================
No.   Question                                                 Decision
====  =======================================================  ==============================================================
1     Is rec_ready registered?                                 No. It is the AND of the nonzero counter registers.
2     Is rec_credit registered in the slice?                   Yes. It pulses in the cycle after the pop, which gives the
                                                               specification's six-cycle round trip.
3     May a counter count down and up in one cycle?            Yes, by issue and returning pulse, with no net change.
4     May a record enter a full queue while the walker pops?   No. It is an error even in that cycle.
5     When does the walker pop?                                In the cycle of the last tile's issue, the cycle after taking a
                                                               record with no own tile, or the cycle of a clear's last write.
6     Are res_valid and res_data registered in the slice?      No. They come from the output FIFO's head in the cycle of
                                                               the pop, and the two strip registers follow.
7     May the lane FIFO pass a pair straight to the output     No. The output register takes a pair at the earliest in the
      register?                                                cycle after the FIFO writes it.
8     When does the lane FIFO return a credit?                 When the output register takes its head.
9     May a pair enter a full FIFO while it pops?              No, for the lane FIFO and the output FIFO alike.
10    Is a tile's bank read in EV or RD?                       The address is presented in EV and read at the edge ending EV.
11    Does a bypass source count only when it wrote?           No. WB and the retired register count whenever they hold the
                                                               same bank and address, and carry the set either way.
12    Where does TS take the victim from?                      From the same source as the set.
13    Does the stall hold RD, TS and WB?                       No. Only EV and the walker hold, and RD takes a bubble.
14    What is the registered free count?                       The depth minus the occupancy of the previous cycle.
15    Which tiles does the stop rule count?                    Every valid tile in EV, RD, TS and WB, whatever its test
                                                               result will be.
16    Does the clear wait for the retired register?            No. It waits for EV to WB only.
17    What does every cycle's decision use?                    The registers at the start of the cycle. The walker's "last
                                                               tile" must not see a lane credit spent in the same cycle.
18    What does the walker hold after its last tile?           Its position stays on the last tile until the next record
                                                               loads, so it never leaves the box.
====  =======================================================  ==============================================================

Decisions 17 and 18 came from counterexamples against early versions of
the models. In the first, a walker's "done" was computed after its lane
credit had been spent in the same cycle, so it sent the same record's
pair twice. In the second, the walker stepped past its last row and
its row register ran out of range.
