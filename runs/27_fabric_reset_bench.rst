============================================
Run 27: Sign-off with the fabric reset bench
============================================

A one-line fault of the snapshot crossing passed every test in CI at
commit 94a514d: line 35 of rtl/genet_bin_snapshot_crossing.sv with
``busy = request | acknowledge_fabric | flush & flush_acknowledge_fabric``
for ``... | flush | flush_acknowledge_fabric``. After a fabric reset the
crossing then reads idle while the crossings check that the core has
seen their withdrawn requests, so a counter read in the register file's
second and third cycles answers OKAY where the specification gives
ERROR, and with a slow core STATUS.snapshot_busy reads 0 in its first.
No run of the testbench reads STATUS or a counter in those cycles, and
the testbench is locked, so the test went into a bench of its own,
tb/genet_bin_fabric_reset_tb.sv (tb/README.rst, section Fabric reset
bench). No RTL, case, constraint or layout changed.

Development
===========

The reads were first added to the testbench's reset_fabric and
reset_both runs (commit 6380bc7). They caught the fault, but CI on a
clean clone of the next commit failed its lock item
(``fail files: 1 of 51 locked files are missing or changed:
tb/genet_bin_tb.sv``) at every level, so the testbench went back to its
locked copy (commit 4788378) and the reads moved to the new bench.

The fault stands as tests/faults/snapshot_busy_flush.patch and as a
fault of signoff/genet_bin.toml, whose command is make
bench-fabric-reset. An earlier form of that entry named the testbench
(``fails = "bench"``). On the testbench of 94a514d it failed as
expected, which shows that the testbench misses the fault::

    FAIL  faults       0 of 1 items passed, 31 s
            fail snapshot_busy_flush: no item of bench went from pass to fail

The sign-off's faults check with the final entry, run alone on commit
8b5d5f1, passed the bench on a clean copy and saw it fail on the fault::

    pass snapshot_busy_flush: the command exited with 2 and printed 'expected ERROR while snapshot_busy is 1'

The bench on the fault, seed 1, first error::

    ERROR 175.373 ns: read of counter 0x030 right behind it after the first access after a fabric reset
    answered OKAY, expected ERROR while snapshot_busy is 1

Every seed failed, and so did the four-state run. With two rounds a
part, the 25 ns part also showed ``STATUS read in the first cycle after
a fabric reset gives 0x00000000, snapshot_busy 0 in the register file's
first cycle``.

Runs
====

CI ran on a clean clone of commit ca94475 and passed all 18 steps, the
new bench-fabric-reset step among them. Its top bench sign-off ran the
faults check (``PASS  faults       1 of 1 items passed, 26 s``), and its
mutant draw gave the same two survivors as before (29 and 105).

make signoff then ran from a clean checkout of commit ca94475 with an
empty build folder, at four threads, under the release bars, as in run
26. genet_bin now judges its faults check::

    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       1 of 1 items passed, 31 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS genet_bin: 31 passed; not applicable: frozen, antenna, rebuilt

genet_slice, genet_setup, genet_slice_eco and genet_bin_eco gave SIGNOFF
PASS as well. genet_bin_eco includes the limits and common settings but
not genet_bin.toml, so it lists no fault, and its faults check stands
not applicable. Every figure that the README takes from run 25 came out
the same, among them block power 142.72 mW, setup slack +40.1 / +26.3 /
+23.6 ps and hold slack +14.4 / +12.1 / +16.9 ps (slice / setup / top),
and workload and peak throughput 3.8241 and 3.9922. make signoff took
1 h 49 min.

===============================  ==================  ==================
Item                             Run 26              Run 27
===============================  ==================  ==================
genet_bin's faults check         not applicable      1 of 1 passed
genet_bin                        SIGNOFF PASS, 30    SIGNOFF PASS, 31
                                 passed              passed
Fabric reset bench               absent              BENCH PASS, seeds 1
                                                     to 3 and four-state
Block power, setup slack top     142.72 mW, +23.6    142.72 mW, +23.6
===============================  ==================  ==================

runs/signoff/genet_bin.txt and runs/signoff/genet_bin_goals.txt hold
the excerpts of this run.

Missed or not run
=================

The project's own flat timing failed in func in both hierarchies, as in
runs 25 and 26, on clk_fabric's flip-flop skew (``REGISTERS SS
clk_fabric 100 flops, insertion 128.8 / 137.0 / 140.6 ps, skew 11.8 ps
(early to late 28.2 ps), 0 unclocked, limit 10 ps: FAIL``), so make
signoff ended with exit 2. Both utilizations stay open on the pending
list. make handoff and make mutant-proofs were not run, since no layout
or RTL changed.

The fabric reset bench runs outside the sign-off's mutant draw, which
uses the locked testbench alone, so a mutant of the crossings' flush
logic that only this bench catches would still count as a survivor
there. The bench judges the first three register-file cycles only, the
part of the check that the specification bounds; it does not judge
when snapshot_busy falls, beyond a bound of 500 STATUS reads.
