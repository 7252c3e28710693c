===========================================
Run 11: Release 1.0 from a clean checkout
===========================================

make signoff ran from a clean checkout of commit 9516cba with an empty
build folder, at four threads, under the release bars (signoff run
--release, with tb/pending and signoff/pending empty). It rebuilt every
level from synthesis to GDS and views, ran the sign-off command on the
three levels of the base revision, the project's own checks, then the
ECO revision's layout, its two sign-off runs and its own checks, and
took 93 minutes. make handoff in the same checkout then built the
ECO top's views and gathered both revisions' hand-off folders, 7
minutes more. The verdicts were::

    SIGNOFF PASS genet_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 checks failed
    SIGNOFF PASS genet_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS genet_bin_eco: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    0 checks of the ECO revision failed
    0 SDC checks failed
    base: manifest of 30 files, commit 9516cba, tree clean
    eco: manifest of 30 files, commit 9516cba, tree clean

Every record check passed, so the main figures lie within 2% of
runs/signoff.csv. The partitions reproduced run 09 exactly, and the
tops reproduced run 10. The goals, the die area of each level among
them, passed at every level. The figures are listed below.

===============  ==========  =========  =======  ==========  ============  ============
Level            Setup (ps)  Hold (ps)  IR drop  Power (mW)  Mutants       Placed cells
===============  ==========  =========  =======  ==========  ============  ============
genet_slice      +79.0       +11.5      0.86%    37.2        29/30, 20/20  17,952
genet_setup      +50.3       +12.5      1.48%    23.4        27/30, 18/20  19,518
genet_bin        +88.4       +15.6      1.47%    175.6       29/30, 19/20  15,261
genet_slice_eco  +79.8       +11.5      0.86%    37.2        29/30, 20/20  17,956
genet_bin_eco    +88.4       +15.6      1.47%    175.6       29/30, 19/20  15,261
===============  ==========  =========  =======  ==========  ============  ============

The worst setup path at SS and the worst hold path at FF of each level,
from the sign-off's timing reports in func, are listed below.

===============  =====  ========  ==================================  =============================================
Level            Check  Slack     Start                               End
===============  =====  ========  ==================================  =============================================
genet_slice      setup  +79.0 ps  rec_data[33]                        u_record_queue.g_entry[5].entry[286]
genet_slice      hold   +11.5 ps  u_occluder_test.wb_set[77]          u_write_back.retired_set[72]
genet_setup      setup  +50.3 ps  u_record.edge_first[1]              u_record.edge_last[19]
genet_setup      hold   +12.5 ps  u_front.u_area_multiplier           u_front.u_area_multiplier.product_low[2]
                                  .product_low[0]
genet_bin        setup  +88.4 ps  tri_valid                           u_setup (genet_setup view)
genet_bin        hold   +15.6 ps  u_lane_fifo3.gen_entry[6]           u_lane_fifo3.gen_entry[1].stored[25] (SI)
                                  .stored[25]
genet_slice_eco  setup  +79.8 ps  rec_data[33]                        u_record_queue.g_entry[5].entry[286]
genet_slice_eco  hold   +11.5 ps  u_occluder_test.wb_set[77]          u_write_back.retired_set[72]
genet_bin_eco    setup  +88.4 ps  tri_valid                           u_setup (genet_setup view)
genet_bin_eco    hold   +15.6 ps  u_lane_fifo3.gen_entry[6]           u_lane_fifo3.gen_entry[1].stored[25] (SI)
                                  .stored[25]
===============  =====  ========  ==================================  =============================================

The top's worst setup path is the triangle input into setup's view,
with the 500 ps input budget and setup's own input setup time::

    0.5000    1.1221 v input external delay
    0.0004    1.1553 v u_setup/tri_valid (genet_setup)
              1.1553   data arrival time
   -0.2093    1.2437   library setup time
              0.0884   slack (MET)

Its worst hold at FF is a scan path between two lane FIFO entries,
QN straight to the next SI (0.3752 ns arrival against 0.3597 ns
required). The tightest reset check is the removal of rst_fabric_n at
u_ahb_slave.access_index[1], +69.1 ps at SS and +75.3 ps at FF, and
recovery there has +1.255 ns.

The project's own checks passed on both hierarchies: the reset check
on the RTL and the netlists, the scan shift through all twelve chains
(22,843 flops on chains, the four reset synchronizer flops off them,
2,709 shift cycles), the SLVT share (slice 6.9%, setup 14.0%, top
19.2%), the floorplan check of every level, and flat timing::

    func   SS            39.27        31.62  pass
    func   FF           339.88        12.61  pass
    shift  SS           520.15        37.28  pass
    shift  FF           713.25        17.07  pass
           CLOCK SS clk_core insertion 452.6 to 618.6 ps, skew 166.0 ps
           CLOCK SS clk_fabric insertion 105.0 to 126.4 ps, skew 21.4 ps

The ECO revision's flat timing equals these to within 0.03 ps.
Excerpts of every report are in runs/signoff/, and
runs/signoff/make_signoff.txt holds those of make signoff and make
handoff.

Power and IR drop are estimates on the SRAMs' typical-only views. The
sign-off's notes that stand in every run are listed in the release
notes: DRC judged on a sample of windows, LVS by tracing metal to cell
pins, equivalence with scan_en at 0, and setup's equivalence resting in
part on random simulation. The probe bench is not part of this run; it
runs in CI. Commits after 9516cba change documents, the bench's listed
misses and CI's expected output of the floorplan check only, none of
which make signoff reads.
