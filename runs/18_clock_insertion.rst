======================================================
Run 18: The flat clock insertion of release 1.3 traced
======================================================

Release 1.3 (run 17) clocked the flip-flops of the whole hierarchy at
627.2 to 676.3 ps at SS, against 522.0 to 599.5 ps in release 1.2 and at
most 618.6 ps in releases 1.0 and 1.1. No check measures the insertion,
and release 1.3 listed it as missed. Run 18 traced it and tried fixes on
copies of run 16's top level, whose layouts run 17 rebuilt unchanged:
each trial reran the top's route and finish steps (the clock tree step
too where named) at four threads, with the release 1.3 partitions, and
then the flat timing script in func. The partitions were not changed.

Cause
=====

The clock paths of run 17's top, read on its final database with its
extracted parasitics at SS, were these (arrival at each cell's input)::

    u_slice3/clk_core                 6 tree stages to 294.1, 3 balance buffers, pin 424.9
    u_broadcast.u_broadcast_gate      8 tree stages to 400.4, gate clock pin 456.0
    u_lane_fifo3 entry gates          9 tree stages to 455.7, gate clock pins 518.4
    top flip-flops behind the gates   gate, 2 stages of the gate's tree, 1 to 4 balance buffers, 633 to 656

The tree was built without timing, as release 1.3 builds every tree, so
the builder took each clock gate's clock pin as a leaf like a
flip-flop's. Where the top's registers lie densest, in its east part,
it reached the gates two or three stages deeper than the partitions'
pins, and each gate's own tree then came on top. The balance on
extracted wires, which only holds early leaves back, then brought
everything else to the latest group: before it, the partitions' pins
with the mean of their registers came at 544.8 to 559.8 ps, the
broadcast gate's registers at up to 616.8 ps and the lane FIFOs' at up
to 597.1 ps. Its steps of about 26 to 40 ps also passed the latest
(628.5 ps for a latest of 616.8), so that the second balance, after the
repair, aimed at 640.4 ps. The slices' pins came at 404 to 427 ps, and
their latest registers 249 ps after the pin.

Trials
======

Each trial is named by what changed against run 17's flow. "Latest"
gives the latest group that the first and second balance aimed at; the
flat figures are late arrivals at SS over all flip-flops of the
hierarchy, with the limit of 60 ps on clk_core skew and 10 ps on
clk_fabric's. Only the last trial is in the flow; the others' scripts
were working copies and were not kept.

====  ====================================================  =============  ================  ========  ==========
No.   Trial                                                 Latest (ps)    Flat clk_core     Skew      clk_fabric
                                                                           (ps)              (ps)      skew (ps)
====  ====================================================  =============  ================  ========  ==========
0     Run 17 as released                                    616.8 / 640.4  627.2 to 676.3    49.2      7.1
1     A balance step that passes the latest by more than    616.8 / 627.0  591.6 to 645.5    53.9      7.1
      6 ps is taken back
2     As 1, with each late gate and ungated leaf buffer     661.6 / 678.0  -                 -         -
      hung straight on an earlier tree net, four rounds
3     As 2, from the root down, with the nodes behind a     784.8 / 722.8  -                 -         -
      gate moved too, which would have taken their
      registers off the gate; the flow now never moves
      a node behind a gate
4     As 2, from the root down, nodes behind gates kept     593.3 / 601.3  -                 -         -
5     As 4, two or more late nodes behind a tap buffer      637.3 / 656.0  -                 -         -
6     Tree built with timing, as in release 1.2, and 1      614.5 / 621.9  -                 -         -
7     As 6, with 4                                          664.5 / 669.7  -                 -         -
8     Leaf clusters of 50 um in place of 30, and 1          603.4 / 609.8  580.0 to 639.7    59.7      23.5 (fails)
9     Leaf clusters of 80 um, and 1                         639.2 / 659.9  -                 -         -
10    As 8, gates and partition pins moved, four rounds     627.1 / 635.5  -                 -         -
11    As 8, with 5, one round                               592.4 / 599.7  565.6 to 624.7    59.0      23.4 (fails)
12    As 11, two rounds                                     615.4 / 622.5  594.5 to 651.6    57.1      23.4 (fails)
13    As 11, partitions balanced on their latest register   603.4 / 610.0  570.6 to 625.8    55.2      23.5 (fails)
      in place of their mean
14    Leaf clusters of 30 um, with 5 for gates and          597.7 / 608.1  574.5 to 623.6    49.1      7.1
      partition pins, one round
15    As 14, no net taken whose own loads come within       616.8 / 626.8  601.6 to 644.2    42.6      7.1
      10 ps of the target
16    As 14, two rounds                                     591.1 / 598.0  570.6 to 618.5    47.9      7.1
17    As 14, three rounds                                   593.0 / 600.3  565.4 to 618.7    53.3      7.1
18    As 14, four rounds                                    589.9 / 598.3  564.0 to 618.4    54.5      7.1
19    As 16, each balance step a copy of the cell that      591.1 / 598.3  576.2 to 610.1    33.8      7.1
      drives the leaf (adopted)
====  ====================================================  =============  ================  ========  ==========

What the trials showed:

- A net that takes a moved node slows its other loads. Hung one by one,
  eight lane FIFO gates on one leaf net made the net's other gates up to
  37 ps later, and the rounds chased each other (trials 2, 10). A tap
  buffer ahead of two or more late nodes adds one pin to the new net,
  and each net takes one move a round (trials 14, 16).
- The tree built with timing is deeper in the top's east part (up to 11
  stages) and its gated branches came as late (trials 6, 7).
- Larger leaf clusters made the tree shallower but clk_fabric's 100
  flip-flops spread by 23 ps, over its 10 ps limit (trials 8 to 13).
- Balancing the partitions on their latest register lowers their mean
  but not the flat latest, since the top's gated branches set it
  (trial 13).
- After two rounds the same gates were moved back and forth behind new
  tap buffers, with no gain in the flat latest and 5 to 7 ps more skew
  (trials 17, 18).

Adopted
=======

Trial 16 went into commit ed5cdca, and its release build, run 19,
failed the sign-off's clock slew check at TT: three flip-flops of the
top's broadcast repeater came at 60.186 ps against the limit of 60 ps.
Each balance step had been a BUFx4, which then drove all the leaf's
loads, here 32 flip-flops, in place of the cell that the tree builder
had sized for them (a BUFx8). Run 17's top had the same steps, and its
worst clock slew at TT, by the flow's own extraction, was 61.1 ps
against 63.1 ps for trial 16's; 1,172 and 565 clock pins came over
45 ps. Each step now copies the cell that drives the loads, and falls
back to a BUFx4 where a clock gate drives them (trial 19, commit
608ef0a). No clock pin of trial 19 comes over 45 ps at TT.

Trial 19 is the flow of commit 608ef0a (flow/route.tcl, section "Late
gated branches"; flow/settings_backend.tcl, procedures
retap_late_branches and balance_clock_leaves; flow/settings_top.tcl,
clock_retap_reach 80 um and clock_retap_rounds 2). Its rounds moved::

    round 1  u_broadcast.u_broadcast_gate.u_icg/CLK   to clknet_leaf_6_clk_core   registers 616.8, need 400.5, estimate 401.9
    round 1  5 gates of clknet_leaf_8_clk_core         tap buffer from clknet_leaf_7_clk_core, need 483.1, estimate 477.1
    round 2  u_broadcast.u_repeater_gate.u_icg/CLK    to clknet_6_1__f_clk_core   need 374.4, estimate 373.8
    round 2  7 gates of clknet_leaf_9_clk_core         tap buffer from clknet_leaf_7_clk_core, need 487.0, estimate 472.6

Five lane FIFO gates, behind the first tap, found no net within 80 um
and 40 ps of their need in round 2; their registers set the latest group
of the first balance (clknet_0__03232_, 591.1 ps).

Its figures on the copy of run 16's top, before the release run: the
first balance aimed at 591.1 ps and the second at 598.3 ps, with 244 and
66 buffers, against 340 and 233 BUFx4 in run 17; the top has 549 clock
tree cells against 810. Flat func timing: setup +12.44 ps at SS, hold
+13.16 ps at FF; flat shift: setup +496.74 ps, hold +54.63 ps at SS;
flat clk_core flip-flops 576.2 to 610.1 ps at SS, skew 33.8 ps, the
top's own 28.6 ps; clk_fabric 7.1 ps. By the flow's report the top's
setup slack at SS is +37.2 ps and its hold at FF +15.1 ps, with no
router violation. The figures of release 1.3.1 come from run 20, which
rebuilt everything from commit 608ef0a.

Still missed: the flat latest of 610.1 ps is within the 618.6 ps of
releases 1.0 and 1.1 but 10.6 ps over release 1.2's 599.5 ps. The five
lane FIFO gates above need a net that the top's east part does not
have; a tree whose trunk reaches that part two stages earlier would take
them, and is the next step.
