===================================================
Run 19: Release build of commit ed5cdca, not passed
===================================================

make signoff ran from a clean checkout of commit ed5cdca (trial 16 of
run 18: the top's late clock gates and partition pins moved up, and the
balance's steps taken back where they pass the latest) with an empty
build folder inside the checkout, at four threads, under the release
bars. Every level was rebuilt; the top's layout equalled trial 16's
byte for byte (final.def). The verdicts were::

    SIGNOFF PASS genet_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL genet_bin (not signed off): 29 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, faults

The failing items were::

    FAIL  clocks       14 of 16 items passed, 390 s
            fail slew/func/TT: 60.186 ps (at most 60), u_broadcast.repeater_data[356]$_DFF_P_/CLK; 3 of 2721 pins over
            fail slew/shift/TT: 60.186 ps (at most 60), u_broadcast.repeater_data[356]$_DFF_P_/CLK; 3 of 2721 pins over

The run was stopped after genet_bin's sign-off, before the project's own
checks and the ECO revision, since the release could not pass. Every
other check of genet_bin passed, record included: block power 137.05 mW
(run 17: 137.35), the top's setup slack +36.5 ps and hold +14.2 ps at
FF, 22,015 placed cells at the top (run 17: 22,544), top clock power
1.35 mW (run 17: 1.64).

Cause: the three flip-flops hang on a leaf whose balance step, a BUFx4
placed at the leaf's driver, took over all 32 of its loads from the
BUFx8 that the tree builder had sized for them. Release 1.3's top had
the same kind of steps, and its worst clock slew at TT, by the flow's
own extraction, was within 2 ps of trial 16's. The fix, each step a
copy of the cell that drives the loads, is trial 19 of run 18 and
commit 608ef0a, which run 20 built.
