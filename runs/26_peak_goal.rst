=====================================================
Run 26: Sign-off with the peak goal of four per cycle
=====================================================

The specification's targets set four tile tests per cycle at peak, but
genet_bin's sign-off goal on bench_peak_tile_tests_per_cycle stood at
3.9, which would pass a block that lost one cycle in forty at peak. The
limits of genet_bin were copied again from the specification's locked
set, which holds the goal at 3.992 (commit 3b375f3). genet_bin_eco
includes the same limits. No RTL, testbench, case, constraint or layout
changed.

The peak run reads TILES through two snapshots 512 cycles apart and
divides by 513 cycles, since the two snapshot transfers' latencies can
differ by one cycle. Four tile tests a cycle therefore read as 2,048
over 513 cycles, 3.9922, which the new goal holds exactly.

Runs
====

CI ran on a clean clone of commit 3b375f3 and passed all 17 steps. The
top's bench sign-off (lock, design, bench and coverage) read the copied
limits and printed the peak run's figure::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 84 s
    figures: bench_tile_tests_per_cycle=3.8241 bench_peak_tile_tests_per_cycle=3.9922

That run leaves out the goals check, which needs the layout's figures as
well. make signoff then ran from a clean checkout of commit 6debcd0 with
an empty build folder, at four threads, under the release bars, as in
run 25. Its goals check judged the peak figure against the new goal in
both revisions::

    pass bench_peak_tile_tests_per_cycle: 3.9922 (at least 3.992)
    SIGNOFF PASS genet_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS genet_bin_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults

genet_slice, genet_setup and genet_slice_eco gave SIGNOFF PASS as well.
Every figure that the README takes from run 25 came out the same,
among them block power 142.72 mW, setup slack +40.1 / +26.3 / +23.6 ps
and hold slack +14.4 / +12.1 / +16.9 ps (slice / setup / top).

The goal before and after the copy is listed below.

===============================  ==================  ==================
Figure                           Run 25              Run 26
===============================  ==================  ==================
Peak goal in genet_bin's limits  at least 3.9        at least 3.992
Peak run, bench sign-off         3.9922              3.9922
Workload run                     3.8241              3.8241
genet_bin, genet_bin_eco         SIGNOFF PASS        SIGNOFF PASS
===============================  ==================  ==================

Missed or not run
=================

The project's own flat timing failed in func in both hierarchies, as in
run 25, on clk_fabric's flip-flop skew (``REGISTERS SS clk_fabric 100
flops, insertion 128.8 / 137.0 / 140.6 ps, skew 11.8 ps ... limit 10
ps: FAIL``), so make signoff ended with a failure. Both utilizations
stay open on the pending list. make handoff and make mutant-proofs were
not run, since no layout or RTL changed.
