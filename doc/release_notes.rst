===============================
Genet-BIN Release Notes
===============================

.. sectnum::

Release 1.0
===========

Release 1.0 is the first hand-off of Genet-BIN to chip integration, as
one hard block, genet_bin, in two revisions. It is made from commit
9516cba and signed off by run 11, one ``make signoff`` of that
commit from a clean checkout, which gave SIGNOFF PASS under the
release bars at all five configurations and passed the project's own
checks on both hierarchies. ``make handoff`` of the same checkout built
the views of both revisions.

Contents
========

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

Targets
=======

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

Known weaknesses and unchecked items
=====================================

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
