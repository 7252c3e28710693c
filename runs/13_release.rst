==========================================
Run 13: Release 1.1 from a clean checkout
==========================================

make signoff ran from a clean checkout of commit 283f057 with an empty
build folder inside the checkout, at four threads, under the release
bars (signoff run --release, with tb/pending and signoff/pending
empty). It rebuilt every level from synthesis to GDS and views, ran the
sign-off command on the three levels of the base revision, the
project's own checks, then the ECO revision's layout, its two sign-off
runs and its own checks, and took 101 minutes. make handoff
in the same checkout then built the ECO top's views and gathered both
revisions' hand-off folders, 8 minutes more. The build
folder was a plain folder of the checkout, so the sign-off reports name
the ECO revision's sources by paths relative to the project
(build/eco/source/rtl/...). The verdicts were::

    SIGNOFF PASS genet_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 checks failed
    SIGNOFF PASS genet_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 checks of the ECO revision failed
    0 SDC checks failed
    base: manifest of 30 files, commit 283f057, tree clean
    eco: manifest of 30 files, commit 283f057, tree clean

Every record check passed, so the main figures lie within 2% of those
that run 12 recorded, and the layouts of every level equal run 12's
byte for byte. The goals, the die area of each level among them, passed
at every level.

Before and after
================

The figures of release 1.0 (run 11) and release 1.1 (this run) are
listed below. Flat figures are late arrivals at SS from the flat timing
of the base hierarchy.

==========================================  ========================  ========================
Figure                                      Run 11                    Run 13
==========================================  ========================  ========================
Flat clk_core, flip-flops, min to max       569.0 to 618.6 ps         533.4 to 593.2 ps
Flat clk_core, flip-flop skew               49.6 ps                   59.9 ps
Flat clk_core, every sink, early to late    452.6 to 618.6 ps         435.2 to 593.2 ps
Flat clk_fabric, flip-flop skew             2.5 ps                    4.7 ps
Flat means, top / setup / slices            596.4 / 590.5 / 577.0 to  556.0 / 555.4 / 557.0 to
                                            585.7 ps                  572.2 ps
Own skew, slice / setup / top               26.9 / 13.0 / 34.2 ps     26.9 / 16.4 / 38.2 ps
IR drop, slice / setup / top                0.86 / 1.48 / 1.47%       0.86 / 0.52 / 0.33%
IR drop, worst sum                          2.95% (setup)             1.19% (slice)
Setup's rtl check                           388 of 11,212 points on   every point proved
                                            random cycles
Mutants, slice / setup / top                29+20 / 27+18 / 29+19     29+20 / 30+19 / 29+19
Setup slack, slice / setup / top            +79.0 / +50.3 / +88.4 ps  +79.0 / +49.7 / +121.3 ps
Hold slack, slice / setup / top             +11.5 / +12.5 / +15.6 ps  +11.5 / +12.5 / +15.6 ps
Flat func, setup (SS) / hold (FF)           +39.3 / +12.6 ps          +40.8 / +12.5 ps
Flat shift, setup (SS) / hold (FF)          +520.2 / +17.1 ps         +466.0 / +16.5 ps
Power, slice / setup / block                37.2 / 23.4 / 175.6 mW    37.2 / 23.6 / 175.9 mW
Placed cells, slice / setup / top           17,952 / 19,518 / 15,261  17,952 / 21,227 / 15,706
==========================================  ========================  ========================

Mutants are given as caught of the 30 drawn over all modules plus
caught of the 20 in control logic. The top's count of run 13 includes
its mutant 18, new with setup's written-out multipliers, which the
depth_offsets run catches.

Worst paths
===========

The worst setup path at SS and the worst hold path at FF of each level,
from the sign-off's timing reports in func, are listed below.

===============  =====  =========  ==================================  =============================================
Level            Check  Slack      Start                               End
===============  =====  =========  ==================================  =============================================
genet_slice      setup  +79.0 ps   rec_data[33]                        u_record_queue.g_entry[5].entry[286]
genet_slice      hold   +11.5 ps   u_occluder_test.wb_set[77]          u_write_back.retired_set[72]
genet_setup      setup  +49.7 ps   u_front.area_b[3]                   u_front.u_area_multiplier.product_low[24]
genet_setup      hold   +12.5 ps   u_late.u_depth_multiplier           u_late.u_depth_multiplier.product_low[11] (SI)
                                   .product_high[0]
genet_bin        setup  +121.3 ps  tri_valid                           u_setup (genet_setup view)
genet_bin        hold   +15.6 ps   u_lane_fifo0.gen_entry[5]           u_lane_fifo0.gen_entry[3].stored[24] (SI)
                                   .stored[24]
genet_slice_eco  setup  +79.8 ps   rec_data[33]                        u_record_queue.g_entry[5].entry[286]
genet_bin_eco    setup  +121.3 ps  tri_valid                           u_setup (genet_setup view)
===============  =====  =========  ==================================  =============================================

Notes
=====

The top's worst setup path is the triangle input into setup's view; it
gained 33 ps, as setup's view now asks 27 ps less setup time of
tri_valid at SS (171.4 against 198.5 ps at the smallest slew), with
setup's clock arriving 14 ps later. The tightest reset check is the removal of rst_fabric_n at
the AHB address-phase flops, +79.1 ps at SS and +82.1 ps at FF.

The project's own checks passed on both hierarchies: the reset check
on the RTL and the netlists, the scan shift through all twelve chains,
the SLVT share (slice 6.9%, setup 9.4%, top 19.5%), the floorplan
check of every level, and flat timing with its new skew limits. Excerpts
of every report are in runs/signoff/, and runs/signoff/make_signoff.txt
holds those of make signoff and make handoff.

Power and IR drop are estimates on the SRAMs' typical-only views. The
sign-off's notes that stand in every run are listed in the release
notes: DRC judged on a sample of windows, LVS by tracing metal to cell
pins and equivalence with scan_en at 0. The probe bench and make
mutant-proofs are not part of this run; the probe bench runs in CI, and
the mutant proof ran on commit a7e5bb6, whose walker and slice RTL the
release keeps.
