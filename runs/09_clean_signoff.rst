===============================================
Run 09: Whole sign-off from a clean checkout
===============================================

make signoff ran from a clean checkout of commit 5377b55 with an empty
build folder, at four threads, and took 111 minutes. It rebuilt every
level from synthesis to GDS and views, ran the sign-off command on the
three levels of the base revision, the project's own checks, then the
ECO revision's layout, its two sign-off runs and its own checks. The
verdicts were::

    SIGNOFF PASS genet_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS genet_setup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS genet_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 checks failed
    SIGNOFF PASS genet_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 checks of the ECO revision failed

Every record check passed, so each level's main figures lie within 2%
of runs/signoff.csv, and in fact equal the level-by-level runs 04, 06
and 08. The figures are listed below.

===============  ==========  =========  =======  ==========  ============  =============
Level            Setup (ps)  Hold (ps)  IR drop  Power (mW)  Mutants       Placed cells
===============  ==========  =========  =======  ==========  ============  =============
genet_slice      +79.0       +11.5      0.86%    37.2        29/30, 20/20  17,952
genet_setup      +50.3       +12.5      1.48%    23.4        27/30, 18/20  19,518
genet_bin        +82.7       +13.8      1.47%    175.6       29/30, 19/20  16,105
genet_slice_eco  +79.8       +11.5      0.86%    37.2        29/30, 20/20  17,956
genet_bin_eco    +82.7       +13.8      1.47%    175.6       29/30, 19/20  16,105
===============  ==========  =========  =======  ==========  ============  =============

Power and IR drop are estimates on the SRAMs' typical-only views. The
flat timing of both hierarchies passed in func and shift at SS and FF,
with func setup +39.27 ps and hold +31.62 ps at SS and +12.61 ps at FF
(runs/signoff/make_signoff.txt). The bench of this commit predates the
stale-occluder sequence added to cull_off in commit 3dc6088; that
sequence is covered by the bench runs of CI, not by this run.
