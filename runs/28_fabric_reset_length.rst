=================================================
Run 28: Fabric reset length with a slow clk_core
=================================================

With clk_core slower than clk_fabric, a fabric reset of four clk_fabric
cycles that begins while the flush of the previous fabric reset is
still in progress can end its own flush early. STATUS.snapshot_busy
then falls and rises again, and a counter read that the specification
gives as ERROR answers OKAY. No data is wrong and nothing hangs,
since no request can be in flight between the two resets. The
interface, the specification and the integration notes now ask for a
fabric reset of four clk_core cycles as well as four clk_fabric cycles.
No RTL, test, constraint or layout changed.

Cause
=====

Both crossings, genet_bin_snapshot_crossing and
genet_bin_control_crossing, clear the flush level on the synchronized
returned level, flush_acknowledge_fabric. Neither that synchronizer
nor the core's flush_acknowledge has a reset. If the fabric reset ends
while the returned level of the previous flush is still high, before a
slow core has sampled the new flush level, the fabric clears the new
flush at the end of the register file's first cycle on the old answer.
The core drops that answer one or two clk_core edges later, so busy
falls early, and once it sees the new level it answers again, so busy
rises a second time.

The reset sets the flush level within its first clk_fabric cycle, the
core answers about three clk_core cycles later, and the fabric first
samples the answer one clk_fabric cycle after the release. A reset of
four cycles of each clock therefore ends only after the core's answer
has settled, at any ratio. At the listed periods four clk_fabric
cycles already span at least four clk_core cycles, so nothing changes
there.

Simulation
==========

A copy of the fabric reset bench, not kept in the repository, ran two
fabric resets 0 to 79 clk_fabric cycles apart, each starting at one of
nine phases of clk_fabric (0.1 to 0.9 of a period) and released just
after a rising edge, from snapshot_busy 0. From the first cycle after
the second release it alternated 40 STATUS reads and 40 counter reads.
A trial failed when the first STATUS read gave snapshot_busy 0 or the
first counter read answered OKAY, or when snapshot_busy 1 or an ERROR
came after a STATUS read had given snapshot_busy 0. The RTL was that of
commit 3e135fe, in the two-state simulator with random initial values
(seed 7). Two traces of the four-clk_fabric reset, each pair being
snapshot_busy and the counter read's response (E for ERROR, o for
OKAY)::

    period 25.0 k 32 phase 0.1: 1E 1E 1E 0o 0o 0E 1E 1E 0o 0o ...
    period 6.0 k 4 phase 0.5:   1o 1E 0o 0o ...

Failing trials of 720 at each clk_core period, with clk_fabric at
2.5 ns, are listed below.

=============  ======================  ======================  ================
clk_core (ns)  Four clk_fabric cycles  Four cycles of each     Failing spacing
                                       clock                   (clk_fabric)
=============  ======================  ======================  ================
1.0            0                       0                       -
2.5            0                       0                       -
3.3            0                       0                       -
4.1            0                       0                       -
6.0            2                       0                       4, 7
8.0            16                      0                       5 to 10
12.0           45                      0                       10 to 19
25.0           79                      0                       30 to 49
40.0           61                      0                       53 to 79
=============  ======================  ======================  ================

Not checked
===========

The trial bench was a throwaway copy, so no test in the repository
applies a fabric reset at the new minimum with a slow clk_core, or a
second fabric reset during the previous flush. The testbench's ratio
run and the fabric reset bench keep their four-clk_fabric resets at
4.1 and 25 ns, shorter than the new minimum (tb/README.rst, section
Reset cases not tested). No sign-off or layout run was made, since no
RTL or layout changed, and the figures of run 27 stand.
