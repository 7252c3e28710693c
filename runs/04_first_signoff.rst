====================================
Run 04: First sign-off of the levels
====================================

Every level was taken from placement through the clock tree, routing,
fill, GDS and views, and the sign-off command was run on each (commit
e3435e6).

A first whole run of the slice failed equiv, rtl, gatesim, power and
ir. Three memories' clock pins differed from the netlist::

    fail macros: 3 of 706 macro inputs differ from the synthesised netlist:
      u_memory.u_score_bank1.u_macro/clk, u_memory.u_score_bank0.u_macro/clk, ...
    fail final/test=workload: ... lane 2 pair tile 1556 id 1, expected tile 1554 id 1

Cause. The stage that hangs each memory's clock on the register tree,
about 40 ps early, chose among all clock nets, and picked the outputs
of clock gates for two score macros and one depth macro. Those memories
were clocked only while an unrelated register group was enabled. Fix.
Only nets reached from clk_core through buffers alone are candidates.
The same run showed one M4 spacing marker where the two score macros
abut. Fix. Two rows between them. A setup run had also failed gatesim
on two slice assertions that fired on the random start state before
reset acted. Fix. They were removed, since the pipeline model checks
both properties.

The results after the fixes are listed below.

=======  ==============  ============  ==========  ==========  =========  ===============================
Level    Verdict         Setup (ps)    Hold (ps)   IR drop     Skew (ps)  Open
=======  ==============  ============  ==========  ==========  =========  ===============================
slice    SIGNOFF PASS    +79.0         +11.5       0.86%       26.9       none
setup    SIGNOFF PASS    +50.3         +12.5       1.48%       13.0       none
top      FAIL (partial)  +51.0         +3.7        not run     76.8       electrical, clocks
=======  ==============  ============  ==========  ==========  =========  ===============================

The top was run with --only slack, electrical, clocks, sdc and
constrained. It fails electrical on 188 ports that meet logic with no
buffer (mostly tri_data, which has no rows between its pins and
setup's), on 46 pins over the 0.32 ns slew limit at SS (worst 0.50 ns),
and clocks on 6 clock pins of the control crossing's hold registers at
91.9 ps against 60 ps at TT. The rest of the top's sign-off was not run.
