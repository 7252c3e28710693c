=========================
Genet-BIN Project Checks
=========================

.. sectnum::

Checks
======

Genet-BIN is built at three levels, with two asynchronous clocks, two
resets and twelve scan chains that the layout stitches by location. The
sign-off command judges each level on its own and does not trace the
chains. Four checks of the project's own cover unknown values after
reset, the scan chains of the flat netlist, the SLVT share of each
level and flat timing of the whole hierarchy, and a fifth reads every
hand-off SDC in plain OpenSTA. Two more hold the spare cells to their
plan and the functional ECO to a metal-only change. Each check exits with status 0 only when it passes. A check
that cannot read one of its inputs, or whose tool stops early, fails.

The checks are listed below. Every command runs from the repository's
root and uses at most four threads.

===============  ============================  =====================================  ==========================================
Check            Command                       Reads                                  Passes when
===============  ============================  =====================================  ==========================================
Unknown values   scripts/xcheck.sh [NETLIST]   RTL of design.json, or the netlists    no control output and no lane valid bit is
                                               given, with the kit's cell models      X or Z in any cycle after both resets
Scan shift       scripts/scan_shift.py         flat netlist: the top with the         every chain runs from scan_in[i] to
                 NETLIST...                    partitions' netlists, or one           scan_out[i] and a shifted pattern arrives
                                               partition alone                        intact, allowing for inversion through QN
SLVT share       scripts/vt_share.py FILE...   each level's netlist (.v) or DEF       SLVT cells are at most SLVT_SHARE of the
                                                                                      build (25%) of each level's logic cells
Flat timing      sta -threads 4 -no_splash     each level's final netlist and one     worst setup slack at SS and worst hold
                 -exit                         SPEF a level and corner                slack at SS and FF are 0 or more
                 scripts/flat_timing.tcl
Hand-off SDC     make handoff                  each hand-off SDC with its folder's    the SDC reads with no message, sources no
                 (scripts/handoff_sdc_check    netlist, SPEF and Liberty, in plain    file, sets no reference pin, and gives the
                 .tcl)                         OpenSTA                                worst slacks of the sign-off's budgets
Spare cells      scripts/check_spares.py       a level's placed or final DEF and the  every cluster holds its mix, every cell but
                 --level L --def DEF           flow's settings                        taps and fill lies within 25 um of a
                 [--final]                                                            cluster, and on the final DEF the spares
                                                                                      are 1% to 2% of the placed cells
ECO change       scripts/eco_diff.py --base    the base and the revision's final      no cell is added, removed, moved or
                 DEF --patched DEF             DEFs                                   resized; it lists the rewired nets and the
                 --metal-only                                                         layers whose wiring changed
===============  ============================  =====================================  ==========================================

scripts/power_breakdown.py is a report rather than a check. It groups a
level's power from the sign-off run's instance table and activity (the
clock tree, the clock gates, the flip-flops' clock pins and data,
combinational logic by module, hold, repair and spare cells, and the
macros), gives each clock gate's enable duty and the registers clocked
while they hold, and fails on a line it cannot read or when its groups
and the fixed SRAM estimate miss the sign-off's power_mw by over 0.5%.

scripts/path_classes.py is a report as well. It reads the endpoint
summaries that the flat timing writes (every setup endpoint within
100 ps of failing, every hold endpoint within 30 ps) and groups them by
path class, with the count that fails and the worst slack of each. It
fails on a line it cannot read.

Unknown values after reset
==========================

The bench tb/genet_bin_xcheck_tb.sv drives genet_bin in a four-state
simulation. Both resets are asserted at time 0 and released after the
minimum lengths of the specification's section Resets, four rising
edges of clk_core for rst_core_n and four of clk_fabric for
rst_fabric_n, which at the bench's clk_core of 1.111 ns also span more
than four clk_core cycles. From the later release on, tri_ready,
bin_valid and the valid bit of each bin_data lane are sampled at both
edges of clk_core, and ahb_hreadyout and ahb_hresp at both edges of
clk_fabric. The first X or Z stops the run with an error.

The stimulus runs 4,000 clk_core cycles by default. tri_data,
ahb_hwdata, ahb_haddr and scan_in take random values, and no input is
ever X. tri_valid, bin_ready and an AHB-Lite master with a second slave
on the bus follow their protocols at random. After the first, second
and third quarter of the run, the core reset alone, the fabric reset
alone and then both are applied again for their minimum lengths, at
random phases, while the checks stay on.

Without a netlist the script simulates the RTL of design.json with the
memory models of rtl/macros and the clock gate model of tb/cells. Given
netlists, it simulates them with the kit's cell models, timing checks
off and cells without delay. The kit models only the RVT cells, so the
LVT and SLVT models are renamed copies, written at run time to the
output folder. Options are --seed N, --cycles N, --rtl DIR (an RTL
folder in place of rtl/) and --out DIR (default build/xcheck/rtl or
build/xcheck/netlist).

Scan shift
==========

scripts/scan_shift.py reads the netlists, links the partitions into the
top and traces each chain from scan_in[i]. A chain passes from one scan
flip-flop's QN (or Q) to the next one's SI, through buffers, inverters
and lockup latches only, and ends at scan_out[i]. A flip-flop without a
scan twin joins a chain through its scan multiplexer. The trace takes a
gate as one when an input other than the chain's comes from the scan_en
tree, the gate passes the chain's input whatever its other inputs while
scan_en is 1, as the cell's Liberty function gives it, and its output
reaches the D pin of exactly one flip-flop through buffers.

The trace fails on a chain that stops, forks, reaches a flip-flop twice
or ends on another scan output, on a chain flip-flop whose SE is not
driven from scan_en through buffers, and on any flip-flop of the netlist
that no chain reaches. The only flip-flops allowed off the chains are
those that match the patterns of scan_exclude in the flow's settings,
which are the reset synchronizers, and unused spare flip-flops. A
flip-flop that matches scan_exclude and is on a chain fails as well. An
unused spare is named spare_* and has D, SI and SE all driven by its
cluster's tie cell (spare_*_TIELOx1*); with a constant D it tests
nothing. A spare flip-flop that a change has wired is held to the chains
like any other. The line of counts gives the unused spares apart.

The script then writes a harness into build/scan_shift/TOP and runs it
in Verilator, with cell models that yosys writes from the kit's TT
Liberty and a clock gate model of its own, since Liberty leaves the
clock gates out. scan_en is held at 1, and every reset of the level's
design description is held inactive (rst_core_n and rst_fabric_n at 1
in the top). rst_fabric_n must stay high because it clears the AHB
slave's address-phase flip-flops directly, which are on chain 11. Every
clock of the design description runs from one 10 ns clock.
Each chain shifts eight zeros, eight ones and a random pattern, one
chain length plus 128 cycles in all, and every bit that leaves scan_out
is compared with the bit that entered the chain length earlier,
inverted where the trace counts an odd number of inversions. SDFHx1 to
SDFHx3 have QN only, so a chain inverts at each flip-flop.

SLVT share
==========

scripts/vt_share.py counts the kit's cells of each file by the Vt suffix
of their names (R, L, SL). Taps, fillers and decaps are left out, as are
macros and partition instances, which the table lists as other. A
netlist must hold one module, the flat netlist of its level. The limit
is read from SLVT_SHARE in tools/tools.mk, the same value that stops
synthesis.

Flat timing
===========

scripts/flat_timing.tcl runs each corner in a session of its own. It
reads the corner's Liberty of the three Vt flavours and the macros, the
netlists of the three levels, links genet_bin and checks that every
cell has a Liberty view and that u_setup and u_slice0 to u_slice3 stand
in the top. It then reads the top's SPEF, and each partition's SPEF once
for every instance with read_spef -path, and fails on any driver left
without parasitics. The top's constraints follow with the mode given
and with the trees taken as built, so that the port budgets count from
the registers' mean clock arrival, and the worst slack of every path group gives
the figures. Setup is judged at SS and hold at every corner, as the
specification's section Levels and clocks asks. Each run covers one
mode, so func and shift are two runs.

Each clock's skew is then taken over the flip-flops of the whole
hierarchy, from the late arrival of the rising edge at their clock pins,
and is listed for each level (the top's own, u_setup and u_slice0 to
u_slice3) with the arrival at the partition's clock pin. The run fails
where a clock's skew exceeds its limit, or where a flip-flop of a
limited clock has no arrival. Clock gates and macro clock pins are
clocked ahead on purpose, so they are listed apart, each with its lead
on the mean of its level's flip-flops (clock_sinks_CORNER.txt in
FLAT_OUT). In shift the clock gates are held open by their test enable,
through which the timer passes no edge, so the limits apply in func.

Its settings are read from a Tcl variable, else from the environment,
and are listed below. CORNER in a SPEF path stands for the corner's
name.

========================  ===================================  ==============================================
Setting                   Default                              Use
========================  ===================================  ==============================================
SIGNOFF_MODE              func                                 mode of the constraints, func or shift
FLAT_CORNERS              SS FF                                corners run
FLAT_SETUP_CORNERS        SS                                   corners where setup is judged
TOP_NETLIST               build/top/final.v                    netlist of each level
SETUP_NETLIST             build/setup/final.v
SLICE_NETLIST             build/slice/final.v
TOP_SPEF                  build/top/final_CORNER.spef          parasitics of each level at each corner
SETUP_SPEF                build/setup/final_CORNER.spef
SLICE_SPEF                build/slice/final_CORNER.spef
FLAT_UNANNOTATED_LIMIT    0                                    drivers allowed without parasitics; 0 at sign-off
FLAT_SKEW_LIMITS          clk_core 60 clk_fabric 10            flip-flop skew allowed for each clock (ps)
FLAT_SKEW_CORNERS         SS                                   corners where the skew limits apply
FLAT_SKEW_MODES           func                                 modes where the skew limits apply
FLAT_OUT                  build/flat_timing/MODE               logs, slack summaries and worst paths
========================  ===================================  ==============================================

Spare cells
===========

scripts/check_spares.py reads a level's DEF and the flow's settings. It
groups the cells named spare_N_* by cluster N and checks that each
cluster holds either the general mix of the settings or the dense one,
each with its tie cell. For every other standard cell, taps and fill
aside, it measures the Manhattan distance from the cell's centre to the
nearest cluster's bounding box, and fails on any cell over spare_limit
(25 um). With --final it also fails unless the spares are 1% to 2% of
the level's placed cells, fill aside and taps included. Before routing
that share is printed only, since the clock tree and repair still add
cells. make check-spares-LEVEL runs it on the placed DEF, and make checks
on each level's final DEF with --final. The farthest tap is printed
apart, since taps stand at fixed places in every row.

scripts/eco_diff.py compares the base slice's final DEF with the ECO
revision's. It lists the cells added, removed, resized and moved, the
nets whose connections changed and the layers on which wiring changed,
and with --metal-only fails unless no cell changed. make eco-slice runs
it after flow/eco.tcl, which itself stops when a gate of the change has
no free spare of its function within 25 um.

ECO revision
============

The same scripts run on the hierarchy with the revision's slice netlist
and SPEF (make checks-eco, results under build/eco/checks). The bench
runs the revision's RTL with its own cases in both simulators (make
bench-eco). make bench-eco-crossed runs each revision's RTL with the
other revision's cases in the two-state simulator and passes only when
edge_cases, the one case with flagged triangles, fails there and every
other run passes, so the cases are shown to tell the two revisions
apart.

Probe bench
===========

The probe bench genet_bin_probe_tb runs the top-level testbench
unchanged and adds checkers on the RTL's internal signals: the two
hold-register crossings, the slice macros' and the input queue's
enables against the specification's access rules, the divider's clock
gate enables against its clocking rule, every memory's clock pin
against its enable (a pulse exactly in the cycles whose enable the
gate latched high, in func out of reset), and the macros' access counts
of the workload against the reference model. The
testbench's description, section Probe bench, gives the rules. Its
paths exist only in the hierarchical RTL, so it never runs on a
netlist. The sign-off command's mutant runs flatten the RTL, where the
paths do not exist either, so the probe bench is not among the
sign-off's benches. make bench-probe runs it (workload, reset_both,
ahb_errors and ratio), and so does CI. The mutants that only it
catches (the control crossing's capture and a score macro's enable at
the top, a memory clock gate held open in the slice and in setup, a
divider clock gate held open in setup) therefore still count as
survivors in the sign-off's mutant tally,
and the section Seen to fail below shows the probe bench
failing on each.

Results
=======

Last results
------------

The last result of each check is listed below, from make checks in
run 13, the release 1.1 rebuild of commit 283f057, on the routed
netlists build/LEVEL/final.v with the SPEF of each level's views
(runs/signoff/make_signoff.txt).

==============  ===========================================  ============================================================
Check           Run                                          Result
==============  ===========================================  ============================================================
Unknown values  scripts/xcheck.sh (RTL, seed 1)              pass (build/xcheck/rtl/xcheck.log)
Unknown values  scripts/xcheck.sh with the three final.v     pass (build/xcheck/netlist/xcheck.log)
Scan shift      scripts/scan_shift.py with the three         pass, 12 chains, 22,843 flops on chains, 4 reset synchronizer
                                                             flops off them, 2,709 shift cycles, every bit matched
                final.v
SLVT share      scripts/vt_share.py with the three final.v   pass at 6.9% (slice), 9.4% (setup) and 19.5% (top)
Flat timing     sta -threads 4 -no_splash -exit              pass: func setup +40.76 ps (SS), hold +31.30 ps (SS) and
                scripts/flat_timing.tcl, func and shift,     +12.50 ps (FF); shift setup +465.95 ps (SS), hold
                SS and FF                                    +53.11 ps (SS) and +16.53 ps (FF); clk_core flip-flop
                                                             skew 59.9 ps (limit 80), clk_fabric 4.7 ps (limit 21.4)
==============  ===========================================  ============================================================

Flat timing also reports each clock's arrival at the flip-flops of each
level and over the whole hierarchy, late at SS, with clock gates and
macro pins apart. The levels' own figures come from their sign-off
runs, which count only each level's own registers. Both are listed
below for clk_core.

==================  =====================  ================  ============================
Scope               Insertion delay (ps)   Skew (ps)         Run
==================  =====================  ================  ============================
genet_slice         222.5 (mean)           26.9              13, sign-off
genet_setup         202.5 (mean)           16.4              13, sign-off
genet_bin, own      542.6 (mean)           38.2              13, sign-off
Flat, top's own     533.4 to 569.4         36.0              13, flat timing, func
Flat, u_setup       542.9 to 563.8         20.8              13, flat timing, func
Flat, slices        549.0 to 593.2         29.0 in each      13, flat timing, func
Flat, clk_core      533.4 to 593.2         59.9              13, flat timing, func
Flat, clk_fabric    121.7 to 126.3         4.7               13, flat timing, func
==================  =====================  ================  ============================

Over every sink, clock gates and macro pins included, and from the
early arrival of the first to the late arrival of the last, the flat
spread is 435.2 to 593.2 ps for clk_core and 103.3 to 126.3 ps for
clk_fabric. At FF the flip-flops of clk_core span 332.1 to 360.5 ps.

The checks of the ECO revision (make checks-eco, run 13) read the same
top and setup netlists with the revision's slice, and gave the results
below.

==============  ===========================================  ============================================================
Check           Run                                          Result
==============  ===========================================  ============================================================
Unknown values  scripts/xcheck.sh on the revision's RTL and  pass, both
                on the three final.v
Scan shift      scripts/scan_shift.py                        pass, 12 chains, 2,709 shift cycles, every bit matched
SLVT share      scripts/vt_share.py, revision's slice        pass at 6.9%
Flat timing     func and shift, SS and FF                    pass: func setup +40.76 ps (SS), hold +31.30 ps (SS) and
                                                             +12.50 ps (FF); shift setup +465.95 ps, hold +53.11 ps
                                                             (SS) and +16.53 ps (FF)
ECO bench       make bench-eco, at commit 7ff4ab7            24 of 24 runs pass, FIGURE lines as the base's
Crossed cases   make bench-eco-crossed, run 08               pass: edge_cases fails in both crossed pairings, the other
                                                             22 runs pass
==============  ===========================================  ============================================================

The flat run before this one read the top's constraints as if no clock
tree had been built, so every port budget counted from the ideal clock
edge while the registers behind the ports were clocked about 550 ps
later. It read hold -436.72 ps at u_setup/u_queue.evt_triangle, fed
from tri_valid, and setup -399.37 ps. The constraints find the
registers' mean clock arrival only once the flag clock_tree_built is
set, as in the layout flow and in sign-off, and the script now sets it
before it reads them.

The first flat run counted 148 drivers without parasitics and gave no
slack. They were outputs that drive no load, such as unused adder
carries, which have no wire to annotate; the script now leaves such
outputs out and says how many.

An earlier run on the placed netlists build/LEVEL/2_place.v, before the
clock trees, gave the chains below.

=================  ===========  ==========  ===================
Chains             Level        Flops each  Inverted at output
=================  ===========  ==========  ===================
0, 1               setup        1,735       yes
2 to 9             slice 0-3    2,086       no
10                 top, core    2,574       no
11                 top, fabric  72          no
=================  ===========  ==========  ===================

Seen to fail
------------

Each check was run once on a bad input, made as a copy outside the
repository, and failed as listed below.

==============  =====================================================  ===============================================================
Check           Bad input                                              Result
==============  =====================================================  ===============================================================
Unknown values  copy of rtl/ with ``read_pointer <= '0;`` removed      ``FATAL: tb/genet_bin_xcheck_tb.sv:277: 10.008 ns: bin_valid is
                from the reset of genet_bin_lane_fifo.sv, run as       x``, exit 1
                scripts/xcheck.sh --rtl COPY/rtl --out COPY/out
Unknown values  copy of build/top/2_place.v with the D input of        ``bin_valid is x`` at 10.008 ns, exit 1
                u_output.bin_valid on an undriven net
Scan shift      copy of build/slice/2_place.v with the SI of           ``chain 1: stops at u_evaluator.depth_near[11]$_DFF_P_ after
                u_evaluator.depth_far[11] moved to its own D net       350 flops``, 1,736 scan flops on no chain, exit 1
Scan shift      copy of build/slice/2_place.v with the CLK of          the trace passes, then ``chain 1: 65 of 129 bits wrong at
                u_evaluator.depth_far[11] tied low                     scan_out``, exit 1
Scan shift      the top placed without the scan multiplexers, with     ``14 flops on no chain, first
                the partitions' final.v                                u_ahb_slave.access_index[0]$_DFFE_PN0P_``, exit 1
Scan shift      copy of the placed top with B1 of                      ``chain 11: stops at u_control_crossing.hold_width[1]$_DFF_P_
                u_ahb_slave.state[1]$_DFFE_PN0P__scan_mux left open    after 32 flops``, 54 flops on no chain, exit 1
Scan shift      the placed top with a design description that lacks    the trace passes, then ``chain 11: 1325 of 2617 bits wrong at
                rst_fabric_n, so the harness ties it low               scan_out``, exit 1
Floorplan       DEF of the top placed without the scan multiplexers    ``FAIL scan chains ... 14 flops on no chain, such as
                                                                       u_ahb_slave.access_index\[0\]$_DFFE_PN0P_``, exit 1
Floorplan       copy of the placed top's DEF with B1 of                ``chain 11 forks or stops after 32 flops; 86 flops on no
                u_ahb_slave.state[1]$_DFFE_PN0P__scan_mux left open    chain``, exit 1
SLVT share      copy of build/slice/2_place.v with every RVT buffer    slice 29.2%, FAIL over 25%, exit 1
                and inverter renamed to SLVT
Flat timing     the placed netlists, with parasitics estimated from    func at SS setup -2,722.71 ps and hold -2,851.80 ps, at FF
                the placement (FLAT_UNANNOTATED_LIMIT=2500, since      hold -1,067.93 ps, shift at SS setup -234.73 ps, FAIL,
                those leave 2,132 drivers out)                         exit 1 in both modes, as the clocks have no tree
Flat timing     the same, with a SPEF path that does not exist         ``cannot read ...``, exit 1
Flat timing     the same, with a file without genet_slice in place     ``4 cells have no Liberty view, first u_slice0 (genet_slice)``,
                of the slice's netlist                                 exit 1
Flat timing     the same SPEF files with the netlists of a later       8,519 drivers without parasitics and 62,957 with part of
                placement, whose net names differ                      them, FAIL, exit 1
Flat timing     the release 1.0 layouts with FLAT_SKEW_LIMITS set to   ``REGISTERS SS clk_core 22753 flops ... skew 49.6 ps ... limit
                clk_core 10                                            10 ps: FAIL``, func at SS FAIL skew, exit 1
Flat timing     a run 16 top whose repair had moved its clock leaves,  ``REGISTERS SS clk_core 22876 flops ... skew 63.9 ps ... limit
                at the default limits of 60 and 10 ps                  60 ps: FAIL``, ``flat_timing: FAIL``, exit 1
Power groups    copy of the slice's power/instances.tsv with one       ``FAIL ... instances.tsv line 5000: power is not a number``,
                power written as nan-ish                               exit 1
ECO cases       make bench-eco-crossed ECO_CASES=tests/cases, so the   ``base-rtl-eco-cases +test=edge_cases: pass, FAIL wanted``,
                base RTL runs the base cases where the revision's      exit 2
                belong
Control word    copy of rtl/ of the last commit with cfg_frame_width   ``control word changed from 1f22 to 17a2 outside its capture
                loaded on ~capture (mutant 103), probe bench,          cycle`` at 192.932 ns, BENCH FAIL; genet_bin_tb passes
                +test=reset_both                                       workload, frame, reset_both and ahb_errors on the same copy
Control hold    that copy with the hold register's clock gate enable   ``control hold register changed from 3f22 to 1f22 with a
                tied to 1, +test=ahb_errors                            transfer in flight`` at 49.123 ns, BENCH FAIL
Snapshot        that copy with the snapshot loaded whenever            ``snapshot changed outside its capture cycle`` at
                request_core is high, +test=ahb_errors                 1,432.812 ns, BENCH FAIL
Counter reads   that copy without the snapshot_busy term of the        ``counter 0 read with the snapshot crossing busy`` at
                register file's access_error, +test=ahb_errors         926.623 ns, BENCH FAIL
Counter reads   that copy with the register file reading snapshot      ``counter 6 reads 00000001, the snapshot held 00000000 when its
                word index + 1, +test=ahb_errors                       acknowledge arrived`` at 169.123 ns, BENCH FAIL
Slice macros    that copy with score_enable tied to 1 in               ``slice 0 score bank 0 enable 1 write 0, the rule gives 0 0``
                genet_slice_write_back.sv (mutant 27), probe bench,    at 1.668 ns, BENCH FAIL; genet_bin_tb passes workload, frame,
                +test=workload                                         reset_both and ahb_errors on the same copy
Input queue     that copy with the queue macros' read_enable tied      ``input queue read at 0, with entry 0 next to read early (0
                to 1, +test=workload                                   written) and 0 next to read late`` at 31.692 ns, BENCH FAIL
Divider clocks  copy of rtl/ with the enable of divider stage 7's      ``divider stage 7 clock enable 1, the rule gives 0`` at
                gate reduced to advance (setup mutant 97), probe       31.692 ns, BENCH FAIL; genet_bin_tb passes workload,
                bench, +test=workload                                  reset_both, ahb_errors and ratio on the same copy
Memory clocks   copies of rtl/ with one memory clock gate held open    ``memory clock ... pulses with enable 0`` from 31 ns,
                out of reset (slice mutant 93, setup mutant 94) or a   BENCH FAIL on each; the unmutated copy passes
                score macro's ce_in held at 1 (top mutant 29), probe   (tests/mutants/run_memory_gate.sh, tests/mutants/README.rst
                bench, +test=workload                                  section 2.1)
Reset bench     copy of the project with                               ``read of counter 0x030 right behind it after the first access
                tests/faults/snapshot_busy_flush.patch (the            after a fabric reset answered OKAY, expected ERROR while
                snapshot crossing's busy taking the flush level        snapshot_busy is 1`` at 175.373 ns, BENCH FAIL at every seed
                only with its returned level), make                    and in four states; the sign-off's faults check of genet_bin
                bench-fabric-reset                                     plants it in every run (CI)
Partition row   the placed top of run 21, whose first netlist at       ``FAIL place u_slice0 x 511.056 um, planned 83.376 um``,
                1.0 ns put u_slice0 at the east end                    ``FAILED: 2 items failed``, exit 1
Access counts   copy of tests/cases with SCORE reads of slice 2 in     ``SCORE macros of slice 2: 12566 reads, the model gives 12567``,
                workload.cnt raised by one, +test=workload             BENCH FAIL
                +cases=COPY
Hand-off SDC    copy of genet_slice_ss.sdc with one port renamed       ``Warning 366: ... port 'res_datum[3]' not found``, ``FAIL
                (res_datum[3])                                         read_sdc printed 3 lines``, SDC CHECK FAIL
Hand-off SDC    copy of genet_slice_ss.sdc with a ``source             ``FAIL ... genet_slice_ss.sdc sources a file``, SDC CHECK FAIL
                /opt/signoff/sdc.tcl`` line
Hand-off SDC    the views' SDC as written, with budgets against        ``FAIL ... still has a budget against a reference pin``, SDC
                reference pins                                         CHECK FAIL
Hand-off SDC    genet_slice_ss.sdc loaded at FF as genet_slice_ff.sdc  ``FAIL worst max slack 237.082 ps differs from 332.188 ps``,
                                                                       SDC CHECK FAIL
Spare cells     tests/cases/spares_bad_slice.def (written by           ``cluster 1 differs from the general mix by
                spares_bad_slice.py): a cluster without its XOR2x1,    {'XOR2x1_ASAP7_75t_L': 1}``, ``27 spares of 29 placed cells,
                a gate over 100 um from both clusters, --final         93.10%``, ``u_walker.row_gate at 118.3 um``, exit 1 (CI)
Floorplan       tests/cases/floorplan_bad_slice.def, with a spare      ``4 flops on no chain, such as spare_0_SDFHx1_0``, exit 1 (CI)
                flip-flop whose D is wired and SI and SE still tied
Scan shift      copy of build/slice/final.v with the D of              ``FAIL 1 flops on no chain, first spare_0_SDFHx1_0``,
                spare_0_SDFHx1_0 moved to rst_n                        ``scan_shift: FAIL``, exit 1
ECO spares      flow/eco.tcl on the finished base slice with           ``ECO FAIL no free OR2 spare within 25.0 um of (64.12, 38.48)
                ECO_SPARE_EXCLUDE="OR2*", a mix without the OR2        for the cull term``, exit 1
ECO change      copy of the revision's final.def with                  ``1 moved of 86484``, ``FAIL the change is not metal-only``,
                spare_3_NAND2x1_0 moved by one site                    exit 1
Floorplan       release 2.0's routed setup (run 23, final.def),        ``FAIL utilization 62.3% (3363 um2 of cells ...), target 54%
                --stage final                                          +/- 1``, exit 1; its placement reads ``57.9% ... 51.0% +/- 1.5
                                                                       at placement``, FAIL
Floorplan       tests/cases/floorplan_bad_slice.def with the pending   ``OPEN utilization ... pending: ...``, the other ten items
                list tests/cases/floorplan_pending                     still FAIL, ``FAILED: 10 items failed, 1 open``, exit 1 (CI)
Scan regroup    flow/scan_reorder.tcl without CKINV among the          ``scan_reorder: chain 1 stops after 1144 elements, short of
                repeaters, on the slice's placement                    scan_out[1]``, the step stops with an error
==============  =====================================================  ===============================================================
