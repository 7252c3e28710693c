=============================================================
Run 10: Full scan, reset timing and crossings at any ratio
=============================================================

The top level was rebuilt from synthesis to views (make finish-top
views-top at four threads) with three changes, and signed off with the
partitions' layouts of run 09 unchanged. The changes answer cases 2 to
5 of the closure review in doc/design_review.rst.

Crossings. The bench's reset_both run failed with clk_core at 4.1 ns
against clk_fabric at 2.5 ns, on seeds 1 and 3 of 1 to 5::

    iteration 19 in the 9 x 5 frame: PAIRS counts 68, expected 0

A trace of iteration 19 showed the cause. A core reset raised the
config-needed level and the register file started the 9 x 5 clear. A
fabric reset 9 ns later withdrew the request, but the hold register's
load was not gated by that reset, so it reloaded with the register
file's reset values (60 x 34) while the slow core still saw the old
request. The core captured the 60 x 34 word less than 1 ns after the
hold register changed, and the two extra full-frame clears kept the
slices busy past the bench's wait. Reading both crossings found three
more sequences: a clear's acknowledge completing a newer word that the
core had not captured, a core reset dropping an acknowledge before the
request fell (a torn snapshot), and the frame registers loading during
a core reset. The fix gates the hold register's load by the fabric
reset, adds a flush round trip after every fabric reset, writes but
does not acknowledge a withdrawn clear, keeps the acknowledges out of
the core reset, and gates capture by the core reset. It costs 13 flops,
4 of them synchronizers.

Scan. The 14 address-phase flops of the AHB-Lite slave, reset directly
by rst_fabric_n, have no scan twin. scan_replace now places an AO22 mux
ahead of each flop's D and scan_stitch puts the pair on the clk_fabric
chain. The tester holds both resets high during shift.

Reset timing. rst_fabric_n was bounded by a 1.0 ns maximum delay with
no clock, so neither recovery nor removal was timed at those flops. It
now has an input delay of 0.1 to 1.1 ns against clk_fabric, the
AHB-Lite budget. rst_core_n reaches nothing but its synchronizer and
keeps the bound.

The figures before (run 09) and after are listed below. The after
figures are from signoff run signoff/genet_bin.toml --record on the
rebuilt top, make checks, and the bench.

=======================================  =====================  ==========================
Figure                                   Run 09                 Run 10
=======================================  =====================  ==========================
Top setup slack at SS                    +82.7 ps               +88.4 ps
Top hold slack (worst, FF)               +13.8 ps               +15.6 ps
Recovery at the 14 flops, SS             not timed              +1.25 ns (flat timing)
Removal at the 14 flops, SS and FF       not timed              +69.1 ps, +75.3 ps
Flops on no chain                        14 (plus 4 excepted)   0 (plus 4 excepted)
Chain 11 (clk_fabric)                    72 flops               92 flops
reset_both, clk_core 4.1 ns, seeds 1-5   fails on 1 and 3       passes
Top synthesized cells                    5,868                  5,893
Top cell area                            2,108.8 um2            2,103.3 um2
Flat func setup, hold at SS              +39.27, +31.62 ps      +39.27, +31.62 ps
Flat func hold at FF                     +12.61 ps              +12.61 ps
Flat shift setup, hold at SS             +541.47, +42.77 ps     +520.15, +37.28 ps
Flat clk_core insertion at SS            414.1 to 579.4 ps      452.6 to 618.6 ps
Top mutants caught                       29 of 30, 19 of 20     29 of 30, 19 of 20
=======================================  =====================  ==========================

The top's sign-off passed every check but two. The levels check failed
because the partitions' reports of run 09 predate the RTL change of
the crossings, which the partitions' configurations also list; the
clean rebuild of run 11 signs them off again. The mutants check failed
to build, because the new probe bench, declared as an extra bench,
reaches the crossings by hierarchical paths that the mutant runs'
flattened RTL does not have. The probe bench was then taken out of the
sign-off configuration and runs as make bench-probe and in CI, and a
mutants run alone passed::

    PASS  mutants      2 of 2 items passed, 228 s
        note: survivor 27 (all): rtl/genet_sram_256x64.sv:14: u_slice1.u_memory.u_score_bank0.enable stuck at 1 ...
        note: survivor 105 (control): rtl/genet_bin_control_crossing.sv:187: u_control_crossing.capture inverted ...

Both survivors are caught by the probe bench, on copies of the RTL with
the same change (doc/checks.rst, Seen to fail), but they still count as
survivors in the sign-off's tally. The third survivor of run 09, the
ECO revision's walker index shifted by two, is argued equivalent in
runs/08_eco_revision.rst and stays listed.

The removal slack is the tightest new check: rst_fabric_n's 0.1 ns
minimum input delay and two buffers against the flops' clock arrival
at the mean of the port registers. The ECO revision's top record
(signoff run signoff/genet_bin_eco.toml --record, with the figure
groups only) renewed its figures for the same top layout. Hold at TT
and the partitions were not rerun here.
