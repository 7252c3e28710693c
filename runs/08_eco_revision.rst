=======================================
Run 08: Functional ECO revision
=======================================

The ECO revision was made from the routed base slice of run 04 by
flow/eco.tcl (commit 5640d30 and the configuration fixes after it). The
script found one load of ts_cull_ok on the cull term and one on the
replace term, and gated each with its flag::

    ECO cull_ok loads: 1 of the cull term, 1 of the replace term
    router violations 0
    cells added 4
    nets rerouted 7

The incremental detailed route took under a second. The first sign-off
run failed frozen, because its exception for fillers matched no change,
and record, which had no row yet. The fillers are placed again with
their old names and places wherever no new cell stands, so the
exception was removed. A second run with --record gave SIGNOFF PASS
genet_slice_eco, 29 checks passed (runs/signoff/genet_slice_eco.txt).
Equivalence proved the patched netlist against the revision's RTL,
synthesized afresh, and the rtl check against the revision's RTL
itself.

=============================  ============  ============
Figure                         Base, run 04  ECO, run 08
=============================  ============  ============
Setup slack at SS              +79.0 ps      +79.8 ps
Hold slack at FF               +11.5 ps      +11.5 ps
Cells added, removed, moved    -             4, 0, 0
Changed cells                  -             0.02% (limit 2%)
Static IR drop                 0.86%         0.86%
Mutants caught                 28 of 30      29 of 30
=============================  ============  ============

The mutants of the revision are drawn from its own files, so the draw
differs from the base's. One survived: a constant bit of
u_walker.head_first_row in genet_slice_walker.sv, listed as a miss of
the bench until a test catches it.

The project's own checks on the hierarchy with the revision's slice
(make checks-eco) pass: the reset check on the revision's RTL and
netlists, the scan shift through all twelve chains, the SLVT share
(6.9%) and flat timing, whose figures equal the base's to within
0.7 ps. The revision's bench passes all 24 runs in both simulators, and
the crossed runs show that edge_cases tells the revisions apart.

The top of the revision keeps the base's database and views of setup,
and takes the revision's slice views and layout, whose stream
build/eco/top/final.gds was merged from the top's DEF. Its sign-off
with --record gave SIGNOFF PASS genet_bin_eco, 29 checks passed, with
the levels check reading the revision's slice run
(runs/signoff/genet_bin_eco.txt). Its figures equal the base top's of
run 06: setup +82.7 ps, hold +13.8 ps, IR drop 1.47% and 175.6 mW.
Both runs of the revision used the bench as it stood before the stall
window and lane holds of commit b56a8a3, so their mutant counts (29 of
30 in the slice, 27 of 30 and 19 of 20 at the top) predate those
tests.

The new slice survivor shifts the first tile's local index of every
record by two, and every later tile of the record follows from it. Each
tile then keeps a consistent place two index steps further on, in the
same bank, and the largest local index, 509, moves to address 255 of
the 256. No port can show that remapping, so the mutant is taken as
equivalent by this reasoning; no test was run for it.
