=========================
Genet-BIN Design Review
=========================

.. sectnum::

Result
======

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who worked concrete cases through it.
A second review of the plan followed later, on the same terms. Each
case that held is listed below with its severity, the fix now in the
specification, and the test or run that covers it. A test marked
planned does not exist yet. Every bench run named here exists and
passes, as do both protocol models and the floorplan check.

First review
============

The findings of the first review are listed below.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
1     Under long bin_ready stalls the four tiles in EV to   high      The walker issues a tile only while the output          bench backpressure; pipeline model
      WB push surviving pairs into a full slice FIFO, so              FIFO's registered free count exceeds the tiles in
      visible pairs are lost.                                         EV to WB plus one.
2     The kit's fakeram models OR a write into the stored   high      Own models of all three macros, with a plain write      bench same_tile
      word and drive X after an idle cycle, so a stored               and read data that changes only after an enabled
      occluder is lost and a visible triangle survives                read.
      where the reference model culls it.
3     Rows walked in one direction meet a write-back in     high      Serpentine walk, so consecutive tiles of a record       bench peak; pipeline model
      the same bank at each row start; the peak falls to              alternate banks. A stall leaves a bubble, which the
      about 3.6.                                                      second-cycle rule of section 4 closes.
4     Record queue depth 2 cannot cover the six-cycle       medium    Depth chosen nearest the size only among depths at      bench workload and peak at depth 4 and at the
      credit round trip, and the size step per entry was              which the workload and peak targets hold; about         chosen depth
      overstated.                                                     650 cells an entry.
5     A lane filling while bin_valid waits would change     medium    An output register that loads only when empty or        bench assertion on the bin link, all runs
      bin_data under a pending transfer.                              taken.
6     After a core reset alone, triangles are accepted      high      tri_ready stays low until the configuration has         bench reset_core
      before the resent configuration arrives and are                 crossed again.
      clipped to the default frame.
7     A fabric reset during a configuration transfer        high      Crossing data in hold registers that no reset clears    bench reset_both
      tears the word being captured; the counter                      and that load only while no transfer is in flight.
      snapshot has the mirror fault.
8     A synchronous reset never reaches registers behind    medium    The clock-gate wrapper opens its gate while its         bench reset_core, under full backpressure
      a closed clock gate, so a pre-reset record survives.            domain is in reset.
9     The slice's 16 um logic band cannot hold the logic    high      Units are given regions in the band, the channels and   floorplan check, placed slice
      planned for it.                                                 the central column, each at most 60% full.
10    Utilization had no measured figure; sign-off's        high      Utilization is defined over the placement rows and      floorplan check at every placed run
      figure counts the macros.                                       measured by the project's own script.
11    SRAM input hold needs buffer chains that push the     medium    Cells counted again at first placement; macros          placed cell counts per level; FF hold on macro
      slice far above its planned size.                               clocked about 40 ps early.                              inputs (slice sign-off, run 04)
12    Forcing bin_valid from the synchronizer in the west   medium    Reset copies registered beside each port at the         top sign-off, port paths and port skew
      column makes a die-long port path.                              depth of the logic behind it.                           (top slack and clocks, run 05)
====  ====================================================  ========  ======================================================  ==============================================

Lesser points
-------------

The lesser points are listed below. Those marked open were left to the
design and are settled in the specification as stated.

==========================================================  =================================================================  ===========================
Point                                                       Outcome                                                            Covered by
==========================================================  =================================================================  ===========================
The victim cannot be stored with the set.                   Found in RD from the read scores.                                  pipeline model; bench
The ECO needs two gate levels of reserve.                   The TS loop keeps 80 ps of setup slack at SS.                      slice timing report
A partition's IR drop must be measured from the top's       Sources placed at the M7 strap crossings.                          sign-off ir, run 04
strap crossings.
Record bus spans.                                           About 300 um, at most 320 um between registers.                    top placement timing
Frame size above 60 x 34; access during core reset.         Saturated on write; ERROR, at most one wait state late.            bench ahb_errors
Bubble between records.                                     None; a record with no own tile is skipped in the same cycle.      bench peak
Depth-plane widths for near-edge-on triangles (open).       Steep planes are never culled or stored; widths fixed in the       bench edge_cases
                                                            record layout.
Lane FIFO depth (open).                                     Eight entries, above the longest credit round trip.                bench backpressure
Throughput counts every own tile walked (open).             Stated in the figure's definition.                                 bench workload
==========================================================  =================================================================  ===========================

Second review
=============

The cases of the second review are listed below.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
1     With no defined cull-off control, a discard           high      CTRL.cull_enable is sampled with each accepted          bench cull_off
      triangle stored as an occluder hides an opaque                  triangle and carried in the queue and the record. A
      triangle behind it once culling is on again, and                triangle sampled with it 0 is neither culled nor
      triangles still queued are processed under the                  stored.
      new setting.
2     A later draw with depth test other than less or       medium    None in hardware: a correct occluder set cannot be      interface specification, driver rules; bench
      less-equal overwrites depth with a farther value,               kept without the depth buffer. The interface            cull_off shows the stale occluder and the clear
      but the earlier occluder keeps its slot and culls               specification requires a clear before the next
      a visible triangle.                                             triangle that may be culled, in both revisions.
3     Frame size and clear writes take effect at no         high      The frame size travels in the clear's queue entry and   bench frame, clear_mid
      defined point of the triangle stream.                           applies from there; STATUS.pending shows when a
                                                                      control write has taken effect.
4     A fabric reset during the configuration resend        high      The core keeps a config-needed level from its reset     bench reset_both
      after a core reset leaves tri_ready low.                        until a control word arrives; the register file sends
                                                                      whenever it sees that level.
5     An AHB write in the first cycle after HRESETn is      high      Address-phase registers are reset by rst_fabric_n       bench reset_fabric
      lost with an OKAY response.                                     directly; the data phase waits until the register
                                                                      file has left reset.
====  ====================================================  ========  ======================================================  ==============================================

Protocol models
===============

The pipeline model, checked before the slice was final, found one fault
in the plan's own rules. Changing the stall rule changed the
architecture, so the case is kept below on the same terms.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
1     A one-cycle bank stall leaves a bubble in RD. With    medium    EV holds a second cycle when the stall is against       pipeline model check "bank stall repeats at
      the bubble between two tiles of one record, WB is               the tile two ahead in its own record with the tile      the next tile"; no bench test, since the
      two tiles ahead of EV, in EV's bank, so every                   between them in RD. Other stalls stay one cycle.        ports show only throughput and STALLS
      replacing tile stalls the next and the slice runs
      at one tile every two cycles.
====  ====================================================  ========  ======================================================  ==============================================

Closure review
==============

After the first complete sign-off, the design, its constraints, reports
and records were read again for cases that no check had failed. The
cases that held are listed below. The figures before and after each fix
are in runs/10_closure.rst.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
1     The locked cell counts, twice the planned sizes,      low       The specification states that the counts are a          size check at every level; README sizes
      read as a restatement of the planned sizes and                  ceiling for the size check, and compares the placed     table (run 10)
      stood open in the pending list.                                 counts with the planned sizes.
2     The 14 AHB address-phase flops with HRESETn on        medium    A scan mux ahead of each asynchronous-reset flop,       scan shift (chain 11, 92 flops with the 14);  
      their reset pins map to a cell with no scan twin,               stitched into the clk_fabric chain. The tester holds    placed-design check, which fails on any flop
      so they were on no chain and scan was not full.                 both resets high during shift.                          off a chain (run 10)
3     HRESETn clears those flops with no synchronizer,      medium    rst_fabric_n takes an input delay against clk_fabric    top sign-off slack items recovery and removal
      but it was bounded by a 1.0 ns maximum delay with               within the AHB-Lite budget. Only the synchronizers      at SS and FF; flat timing (run 10)
      no clock, so neither recovery nor removal was                   keep the asynchronous treatment. rst_core_n reaches
      timed.                                                          nothing but its synchronizer.
4     With clk_core at 4.1 ns, a fabric reset during a      high      The hold register loads only outside fabric reset, a    bench ratio (clk_core at 2.5, 25 and 4.1 ns);
      control transfer reloads the hold register with                 flush round trip follows every fabric reset, a          reset_both at those periods; probe bench
      the reset values while the core still sees the                  withdrawn clear is written but not acknowledged, the    crossing checker
      request, so the core captures a 60 x 34 clear in                acknowledges have no reset, and the core captures
      place of the programmed frame. Reading the                      nothing in its own reset.
      crossings found three more cases: a clear's
      acknowledge completing a newer, uncaptured word,
      a core reset dropping an acknowledge before the
      request fell (a torn snapshot), and the frame
      registers loading in core reset.
5     Two mutants survived: the control crossing's          medium    A probe bench checks that each crossing's destination   probe bench runs workload, reset_both,
      capture inverted for the frame width, and a score               loads only in its capture cycle and its source hold     ahb_errors and ratio; each check seen to
      macro's enable held at 1. The ports show neither,               register stays still from request to acknowledge, and   fail on a broken copy (doc/checks.rst)
      and the crossings check leaves data stability to                checks every macro enable against the access rule
      the bench.                                                      now in the specification. The workload compares each
                                                                      macro kind's access counts with the model's.
====  ====================================================  ========  ======================================================  ==============================================

Release 1.1 review
==================

Release 1.0 was read again as a tapeout review would read its records.
The four cases below held, and each was fixed for release 1.1. The
figures before and after are in runs/12_integration.rst and
runs/13_release.rst.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
6     The top's tree balanced each partition pin on the     medium    Each partition's views step writes its flip-flops'      flat timing: register skew per level and over
      partition's latest register, so the top's own                   mean clock arrival, and the top's tree balances on      the hierarchy, with a limit per clock, clock
      registers were clocked after nearly all of the                  view copies lowered to that mean. The trunk is built    gates and macro pins listed apart with their
      partitions', and clk_core's flat insertion spread               of BUFx12 alone. Flat timing now measures skew over     lead (runs 12 and 13)
      over 166 ps with macros and derates included.                   the flip-flops and fails over 80 ps.
7     The drops of setup (1.48%) and the top (1.47%)        medium    Setup's register files get a macro grid with an M5      sign-off ir at every level (runs 12 and 13)
      added to 2.95% against the 3% budget, on                        pair over the middle of their M4 bars. The top's M7
      estimated SRAM power.                                           straps stand astride every partition's middle.
8     388 compare points of setup's RTL proof rested on     high      The multipliers and multi-operand sums are written as   sign-off rtl of setup, no note (runs 12 and 13)
      random cycles: the multipliers and multi-operand                radix-4 rows and carry-save adders ending in one
      sums, which synthesis builds as trees that the                  two-operand sum, proved equal to the old text.
      reference's structure does not share.
9     Five mutants survived in setup and one in the         medium    Tests from the specification for four of setup's:       setup mutants 30/30 and 19/20, top 29/30 and
      slice, and the slice's was set aside by a prose                 a stall at the late read, edges at tile corners,        19/20 (run 13); probe bench for the divider's
      argument.                                                       steep planes, a clear with the queue full. A probe      gates; make mutant-proofs (tb/README.rst,
                                                                      check of the divider's clock gates against a new        Listed misses)
                                                                      rule. An equivalence proof script for the slice's.
                                                                      The top's draw over the new multiplier rows added a
                                                                      survivor, caught by depth_offsets.
====  ====================================================  ========  ======================================================  ==============================================

Spare-cell plan review
======================

The first version of the spare-cell plan (Implementation, section Spare
cells) was read before any cluster was built, on the same terms as the
plan: with only the requirements, the plan and the functional ECO's
description, looking for the ways in which a metal-only change could
fail on it. The
nine cases below held, and each was fixed in the plan before the clusters
were built.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
10    At an 18 um reach the slice's channels and column     high      A greedy cover of the legally placed cells at a 20 um   check_spares.py on the placed and final
      need 19 to 30 clusters of 22 cells, 2.3% to 3.7%                reach; a general cluster of 14 cells, and the dense     layout of every level (run 14); share on the
      of the cells, over the plan's 2%.                               mix only in the clusters nearest the TS loop's          final layout (run 15)
                                                                      registers.
11    At the top, 25 um and at most 2% cannot both hold     high      The top's clusters are lean (eight cells, AND, OR,      check_spares.py on the top (runs 14 and 15)
      with 18-cell clusters: the strip needs 21 clusters              XNOR and buffers made of two spares), placed after
      at the very least.                                              the port buffers and the tree at a 20 um reach, with
                                                                      the port pins covered; the north margin east of
                                                                      setup is blocked.
12    Spare flip-flops marked dont_touch on the clock       high      Spare flip-flops are left free; FIRM keeps their        clock tree stage of every level (run 14)
      root net stop the tree builder (ODB-0370).                      place, and they start no path.
13    The TS loop estimate was optimistic: 60 ps at         medium    Budget restated from the kit's SS tables: about 60 ps   ECO summary, loop slack before and after
      25 um with the derate, not 49 ps.                               at 25 um with the derate, 19 ps left of +79.0 ps;       (runs 14 and 15)
                                                                      the flag's inverter is off the loop.
14    One OR2x2 per cluster, but the ECO gates two terms,   medium    The dense clusters over the TS loop carry a second      ECO summary: spares chosen and their
      so the second gate comes from a farther cluster.                AND2x2 and OR2x2.                                       distances (runs 14 and 15)
15    Scan checks that skip spare_* by name also skip a     medium    An unused spare is one whose D, SI and SE are all on    floorplan_bad_slice (CI): a wired spare off
      spare flip-flop that a change wired but left off                its cluster's tie cell; any other flip-flop off a       the chains fails
      the chains.                                                     chain fails.
16    Spares raise the slice's utilization by 0.6 to 1.4    medium    The target is held with spares included; the            floorplan check (CI, run 14)
      points, and the plan did not say whether the                    floorplan check gives both figures.
      target counts them.
17    spare_N_CELL repeats for doubled cells, so the        low       Names spare_N_CELL_K.                                   placement of every level (run 14)
      second instance cannot be created.
18    The plan called the 1% to 2% share a limit of the     low       Called the plan's own rule.                             Implementation, section Spare cells
      specification.
====  ====================================================  ========  ======================================================  ==============================================

Release 1.2 review
==================

Release 1.1 was read again for what a change after the base masks would
cost. The cases below held, and each was fixed for release 1.2. The
figures before and after are in runs/14_spares.rst and
runs/15_release.rst.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
19    No level had spare cells, so any change of            high      A spare-cell plan (Implementation, section Spare        review rows 10 to 18; check_spares.py on every
      function after the base masks needed new base                   cells), read before it was built.                       level (runs 14 and 15)
      layers.
20    The plan's clusters had to exist in every level       high      Clusters inserted by the placement script (partitions)  check_spares.py --final, sign-off of every
      without breaking a target of release 1.1.                       and the clock tree script (top), dont_touch and FIRM;   level, make checks (run 15)
                                                                      the scan checks pass only unused spares.
21    The functional ECO revision added four cells and      high      flow/eco.tcl wires the change into spares of the        genet_slice_eco: frozen with base_layers,
      legalized them, an all-layer change.                            finished slice; eco_diff.py fails on any cell           eco_base_cells_changed 0, equiv, gatesim;
                                                                      change; the revision's sign-off keeps base_layers.      eco_diff.txt (run 15)
====  ====================================================  ========  ======================================================  ==============================================


Power recovery plan review
==========================

The power recovery plan of release 1.3 (Implementation, section Power
recovery) was read before it was built, by a reviewer who had only the
requirements, the specification and the plan. The cases below held,
and each was fixed in the plan. The figures are in runs/16_power.rst.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
22    An ICGx1 into a memory's 25 fF clock pin takes about  high      The flow places each memory's gate beside the           memory clock report of every partition;
      140 ps at SS with a 290 ps transition, which fails              memory's clock pin with a BUFx8 behind it, and          sign-off slack and slew at SS and FF
      the slew limit with wire, costs ce_in four times                allows for both in the choice of tree net, so the       (run 16)
      the plan's 30 ps, and leaves no tap early enough                memory keeps its 40 ps lead.
      for the 40 ps lead.
23    The gate lengthens the clock path that the            medium    Hold repair at both corners covers it; the run record   sign-off hold at FF; hold buffers per level
      launching registers do not share, about 7 ps of                 gives the hold slack and hold buffers per level.        (run 16)
      hold at FF with the derate.
24    The 30 clock pins draw 72.6 mW; 76.6 mW is the        low       Both figures given.                                     Implementation, section Power recovery
      macros' whole Liberty power.
25    The specification's shares (slice 35, setup 20 mW)    low       The plan gives each level's estimate after the          sign-off power per level (run 16)
      are exceeded by release 1.2, and the plan gave no               change, 29.9 and 12.2 mW.
      level figures after the change.
26    The kit's fakeram model drives X on an edge with      low       The plan says that the project's models hold the        bench and gate-level runs of sign-off (run 16)
      its enable low, so "nothing changes" holds for the              data, and that the gate hides the kit model's X.
      project's models, not the kit's.
27    The SLVT lever's cost is not none: LVT buffers are    low       Cost stated; the strip's slack is shown after the       top sign-off slack (run 16)
      about 23% and RVT 60% slower than SLVT at SS.                   change.
28    Gates on ungated registers were said to cost what     low       Dropped as too small to matter (0.3 mW).                Implementation, section Power recovery
      they save; a gate draws under 1 uW against 0.28 mW.
====  ====================================================  ========  ======================================================  ==============================================


Release 1.3 review
==================

Release 1.2 was read again for its power and for the margins that it
had given away, and release 1.3 for what it had given away in turn. The
cases below held, and each was fixed. The figures are in
runs/16_power.rst, runs/17_release.rst, runs/18_clock_insertion.rst,
runs/19_release_attempt.rst and runs/20_release.rst.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
29    Release 1.2 drew 175.9 mW on the workload with        high      Breakdown by the sign-off's components and by group     scripts/power_breakdown.py on runs 15 and 17;
      nothing done for power, and where it went was not               (scripts/power_breakdown.py), and a plan with each      review rows 22 to 28
      known.                                                          lever's saving and cost, read before it was built
                                                                      (Implementation, section Power recovery).
30    Each memory's clock pin drew 2.42 mW at 900 MHz,      high      A clock gate on each memory's clock pin, enabled by     sign-off power of every level (runs 17 and
      enabled or not, 72.6 mW in all.                                 the memory's own enable, in the RTL, beside the pin;    20); RTL proof, coverage and mutants of every
                                                                      the specification's power budget of 165 mW.             level; mutants README for the enable miss
31    Release 1.2 gave away clock and Vt margins without    medium    Traced in runs/16_power.rst: partition trees without    flat timing with the 60 and 10 ps limits, seen
      a traced cause: flat clk_core skew 77.5 ps, the                 timing, the top's spares ahead of its tree, its clock   to fail at 63.9 ps; SLVT share check (runs 17
      slice's own 48.4 ps, clk_fabric 18.2 ps, top SLVT               balanced on extracted wires, SLVT recovery; the flat
      24.4%.                                                          timing limits lowered to 60 and 10 ps.                  and 20)
32    The base slice's repair put one buffer on             medium    flow/eco.tcl looks through a buffer that serves both    genet_slice_eco (frozen, eco_base_cells_changed
      ts_cull_ok for both ECO terms, and the ECO script               terms and leaves loads that reach only the scan         0), eco_diff.py (runs 17 and 20)
      stopped on it.                                                  chain; still metal-only.
33    Release 1.3 clocked the hierarchy's flip-flops at up  medium    The top's late clock gates and partition pins hang      flat timing of func, insertion per clock
      to 676.3 ps, against 599.5 ps in release 1.2: its               from earlier tree nets on extracted wires, two or       (runs 18 and 20)
      tree reached its gates two stages deeper than the               more behind a tap buffer, in two rounds; a balance
      partitions' pins, and the balance held every other              step that passes the latest by more than half the
      leaf back to the gates' registers.                              tolerance is taken back.
34    Each balance step was a BUFx4 that took over all of   medium    Each step copies the cell that drives the loads, a      sign-off clock slew at TT (run 20; run 19
      a leaf's loads: 32 flip-flops got 60.2 ps of clock              BUFx4 only where a clock gate drives them.              failed it)
      slew at TT against the limit of 60 ps, and release
      1.3's worst was within 2 ps of it.
====  ====================================================  ========  ======================================================  ==============================================


Release 2.0 review
==================

The plan for the 1.0 GHz speed grade (Implementation, section Speed
grade at 1.0 GHz) was read before it was built, against the trial
layouts of run 21, by a reader who had not written it. The cases below
held, each with its fix. The figures are in runs/21_speed_grade_trial.rst,
runs/22_speed_grade_closure.rst and runs/23_release.rst.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
35    Raising setup's tri\_ input budget to 0.575 ns gains  high      The plan claims only what setup's repair takes off      flat timing of func and the top's own timing
      nothing by itself, since the top's port keeps                   its part, and the fix stands only if the flat timing    of the triangle link (run 22)
      0.500 ns, and 575 ps leaves 1 ps over the 74 ps                 and the top's own timing of the link come out
      measured at the top.                                            positive.
36    Trial 21b's top fails its own timing by -16.4 ps      high      Traced: it is the same tri\_valid path into setup,      the top's timing report (runs 21 and 22)
      with no cause given.                                            through the top's input and hold buffers, so the
                                                                      triangle link's fix covers it.
37    Setup's spare share would fall under 1% (0.998%)      medium    Setup's synthesis without RVT cells leaves fewer        check_spares.py --final on setup (run 22)
      at 1.0 ns, failing the spare check.                             cells; the share is measured on the final layout.
38    The utilization plan's last attempt cannot save       medium    Laid out, not argued: without RVT cells synthesis       floorplan check of setup (run 22); the
      area, because the Vt flavours share footprints;                 keeps slower adders and places at 58.2%, with a         attempts' table in the implementation plan
      79 um2 is 1.5 points, not 1.2.                                  fan-out limit of 48 at 57.9%. Both figures of area
                                                                      are now given apart (synthesis and placement).
39    The top's own power at 1.0 GHz, 4.78 x 1.111 =        medium    The block and each level are measured at 1.0 GHz by     sign-off power of every level (run 22)
      5.3 mW, passes its 5.0 mW share, and the plan's                 the sign-off; the leakage figure is corrected to
      leakage of 0.2 mW should be 3.6 mW.                             3.6 mW; the specification shares the budget again if
                                                                      the top's own stays over 5.0 mW.
40    clk_fabric's fix is a trim after routing whose        medium    The balance's steps may take a stronger buffer where    flat timing, clk_fabric flip-flops with the
      steps of about 20 ps cannot split a 16 to 21 ps                 the copy of the driver overshoots, so a step can be     10 ps limit (run 22)
      gap, with 2 ps left to the 10 ps limit.                         shorter; the result is judged by the flat timing.
41    The flat clk_core skew rose from 33.8 to 50.5 ps,     medium    Measured again after every change of the top; the       flat timing, clk_core flip-flops with the
      leaving 9.5 ps to the 60 ps limit.                              figure is reported with its insertion.                  60 ps limit (run 22)
42    The timing budgets and the specification still        medium    Budgets and the specification restated at 1.0 ns:       Implementation, Timing budgets; Specification,
      gave 1.111 ns, the 1.0 ns bound and 676 ps, and                 0.9 ns bound, 565 ps, 1.0 GHz; the TS loop is no        Clocks and Targets
      called the TS loop the critical path.                           longer called the critical path at 1.0 ns.
43    The reset release was listed with the crossings,      low       A class of its own; it moved with the slices'           path classes of runs 21 and 22
      although its paths are clk_core paths.                          places (+69.8 to +40.9 ps) and keeps 40 ps.
44    Some figures were not in the trial's record (the      low       The record gives the ECO summary's figures and          runs/21_speed_grade_trial.rst
      ts_cull_ok slack) or misread (the TS loop's gain).              the loop's shorter path (120.6 ps).
====  ====================================================  ========  ======================================================  ==============================================

The items of the release itself are listed below, each with the run or
test that covers it.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
45    At 1.0 ns nobody knew which paths would fail or       high      Every level laid out at 1.0 ns first, the flat paths    runs/21_speed_grade_trial.rst;
      why.                                                            grouped by class (scripts/path_classes.py), and each    scripts/path_classes.py; Implementation,
                                                                      class given its cause, fix and cost in a plan read      section Speed grade at 1.0 GHz
                                                                      before it was built.
46    Release 1.3.1 missed 1.0 ns at the top (-16.4 ps),    high      The fixes of rows 35 to 44 and of the plan, each        sign-off of every level and make checks at
      flat (-16.7 ps), in clk_fabric's skew, setup's                  judged at layout (run 22).                              1.0 ns (runs 22 and 23)
      utilization and the top's spare reach.
47    The functional ECO was made on the 1.111 ns base.     medium    Made again by its script on the 2.0 base, metal-only,   genet_slice_eco and genet_bin_eco sign-off,
                                                                      with the TS loop and ts_cull_ok slacks before and       ECO summary (run 23)
                                                                      after at 1.0 ns.
48    The README gave setup's utilization only as a         low       The README states it against the specification's 54%,   README, section Results
      figure, not as over the specification's 54%.                    with its cause and the check's band of 4 points.
49    A memory clock gate held open changes only power,     medium    The probe bench checks every memory's clock pin         make bench-probe; tests/mutants/run_memory_gate.sh
      and no bench saw it (survivors 29, 93, 94).                     against its enable, and fails on each survivor.         (tests/mutants/README.rst, section 2.1)
50    The integration notes' scan chain table named run     low       The table gives the chains of release 2.0's layout.     scan shift check of run 23
      15.
====  ====================================================  ========  ======================================================  ==============================================


Release 2.1 review
==================

The plan for release 2.1's outlines (Implementation, section Outlines of
release 2.1) was read before the release run, against the trial layouts
of run 24, by a reader who had not written it. The cases below held,
each with its fix. The figures are in runs/24_outline_trial.rst and
runs/25_release.rst.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
51    The first outlines broke both die-area goals (slice   high      Both partitions are sized inside their goals (13,091    sign-off goals of genet_slice and genet_setup;
      13,233, setup 7,115 um²) and the specification's                and 6,893 um²), since an open slice leaves the block    signoff/pending; run 24 (trials 24e, 24f);
      outline target.                                                 unsigned; the utilizations (54.0%, 56.0%) and           Specification, section Targets
                                                                      clk_fabric's 11.8 ps stand as listed misses, and the
                                                                      specification gives the new outlines.
52    With setup 112.8 um high the strip under it kept      high      Setup is 109.296 um high, leaving 12.7 um; global       run 24 (outlines B and C); top global route of
      9.2 um, and global route overflowed there (1,293                route ends with 3 and 12 edges over, as in release      the release run
      edges at placement, 1,644 on routes).                           2.0; setup's utilization stays open at 56.0%.
53    The top's M6 straps under the strip drop from three   medium    Sign-off's drop analysis on the release layouts, at     sign-off ir of every level (run 25)
      pairs to two under setup, and no drop was measured.             every level and summed.
54    The TS loop's slack fell to +95.3 ps, 15 ps over the  medium    The plan states it; the ECO's summary gives it          ECO summary of the release run
      80 ps reserve, and the ECO's spares stand 17 um from            before and after, and the reserve holds.
      their loads.
55    clk_fabric's flat skew read 9.2 ps against 10 ps in   medium    Measured again on the final layouts, where the top's    flat timing of make checks (run 25)
      one trial.                                                      spare mix is settled.
56    The top's spare mix and setup's reach changed, but    medium    The spare chapter gives both and their reasons.         Implementation, section Spare cells;
      the spare chapter did not.                                                                                              check_spares of the release run
57    Chains grouped by leaf can join a term's register to  medium    The ECO script counts no scan input as a term's load,   make eco; bench-eco (CI)
      a neighbour's scan input, which the ECO would gate,             and looks through delay cells.
      and the ECO did not see delay cells as buffers.
58    clk_core and rst_core_n stand at y 19.9 um on the     low       Kept: the pins stay in their range in the west          top floorplan check of the release run
      west edge, above the 12.7 um strip under setup.                 column, whose rows hold the clock's entry.
59    The plan's figures did not all match run 24.          low       The plan gives run 24's final layouts' figures.         runs/24_outline_trial.rst
60    Other sections of the plan kept release 2.0's         low       The outline tables, the partitions' sizes, the          Implementation, sections Outline, Slice
      figures.                                                        utilization rule, the scan chains and the spares        partition, Setup partition, Utilization, Scan
                                                                      were brought up to date.                                chains, Spare cells
====  ====================================================  ========  ======================================================  ==============================================

The items of the release itself are listed below, each with the run or
test that covers it.

====  ====================================================  ========  ======================================================  ==============================================
No.   Failing case                                          Severity  Fix                                                     Covered by
====  ====================================================  ========  ======================================================  ==============================================
61    Release 2.0 met utilization only through a band of    high      Utilization is held at the routed level within 1        make checks (floorplan check, final stage);
      4 points, judged at placement.                                  point; the narrowed check fails on release 2.0's        CI check-floorplan; runs/24_outline_trial.rst
                                                                      setup (62.3% routed, 57.9% placed).
62    Nobody knew where the routed cell area went.          medium    make area-report gives each level's cells by group.     runs/24_outline_trial.rst
63    Most hold buffers padded scan links between leaves.   high      Chains regrouped by clock leaf after the tree, and      scan shift check and sign-off of the release
                                                                      delay cells for hold repair.                            run
64    The skew rise of release 2.0 was not traced.          medium    make clock-leaves traces each level's earliest and      runs/24_outline_trial.rst
                                                                      latest leaves; three fixes were tried and none kept.
65    The functional ECO was made on the 2.0 base.          medium    Made again by its script on the 2.1 base, metal-only.   genet_slice_eco and genet_bin_eco sign-off
====  ====================================================  ========  ======================================================  ==============================================
