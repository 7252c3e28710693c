==============
Genet-BIN Runs
==============

Each layout or sign-off run that decided something is listed below,
with its record where one was written. WNS and TNS are setup at SS,
hold is the worst at FF, overflow counts global-route gcell edges over
capacity, DRC counts router markers, and area is standard-cell area
without macros. A dash marks a figure the run did not produce.

====  ========  ===========  =================  =========  ========  =========  ========  =====  ==========  =============================
Run   Level     Commit       Stage reached      WNS (ps)   TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)  Record
====  ========  ===========  =================  =========  ========  =========  ========  =====  ==========  =============================
01    slice     d3922cd      placement          +36.2      0         -          765       -      2,369       01_first_placement.rst
01    setup     d3922cd      placement          +59.8      0         -          2         -      2,916       01_first_placement.rst
01    top       d3922cd      placement          +4.0       0         -          255       -      -           01_first_placement.rst
02    slice     9361eaa      placement          +37.2      0         -          0         -      2,540       02_outlines_from_placed_area.rst
02    setup     9361eaa      placement          +47.0      0         -          0         -      2,916       02_outlines_from_placed_area.rst
02    top       9361eaa      placement          +64.0      0         -          0         -      -           02_outlines_from_placed_area.rst
03    slice     -            pipeline model     -          -         -          -         -      -           03_stall_cascade.rst
04    slice     e3435e6      sign-off PASS      +79.0      0         +11.5      0         0      2,913       04_first_signoff.rst
04    setup     e3435e6      sign-off PASS      +50.3      0         +12.5      0         0      3,027       04_first_signoff.rst
04    top       e3435e6      routed, views      +51.0      0         +3.7       0         0      -           04_first_signoff.rst
05    top       f10c7f6      sign-off, partial  +82.7      0         +13.8      0         0      2,109       05_top_ports_and_fences.rst
06    top       f10c7f6      sign-off PASS      +82.7      0         +13.8      0         0      2,109       06_top_signoff.rst
07    flat      3e74c3e      flat timing pass   +39.3      0         +12.6      -         -      -           07_flat_timing.rst
08    slice     3984646      ECO sign-off PASS  +79.8      0         +11.5      0         0      2,913       08_eco_revision.rst
08    top       3984646      ECO sign-off PASS  +82.7      0         +13.8      0         0      2,109       08_eco_revision.rst
09    all       5377b55      make signoff PASS  +50.3      0         +11.5      0         0      -           09_clean_signoff.rst
10    top       d5c687e      sign-off, partial  +88.4      0         +15.6      0         0      2,103       10_closure.rst
11    all       9516cba      release PASS       +50.3      0         +11.5      0         0      -           11_release.rst
12    all       380d65e      sign-off PASS      +49.7      0         +11.5      0         0      -           12_integration.rst
13    all       283f057      release PASS       +49.7      0         +11.5      0         0      -           13_release.rst
14    all       8182824      sign-off PASS      +40.1      0         +12.8      0         0      -           14_spares.rst
15    all       3577ed2      release PASS       +40.1      0         +12.8      0         0      -           15_release.rst
16    all       db28a17      recorded sign-off  +34.6      0         +13.0      0         0      -           16_power.rst
17    all       db28a17      release PASS       +34.6      0         +13.0      0         0      -           17_release.rst
18    top       608ef0a      flat timing pass   +37.2      0         +15.1      0         0      -           18_clock_insertion.rst
19    all       ed5cdca      sign-off FAIL      +36.5      0         +13.0      0         0      -           19_release_attempt.rst
20    all       608ef0a      release PASS       +34.3      0         +13.0      0         0      -           20_release.rst
21    all       4912ccb      routed, flat       -16.4      -         +12.4      0         0      -           21_speed_grade_trial.rst
22    all       1472318      recorded sign-off  +36.2      0         +11.8      0         0      -           22_speed_grade_closure.rst
23    all       20245d8      release PASS       +36.2      0         +11.8      0         0      -           23_release.rst
24    all       bc91586      routed, flat       +17.5      0         +12.4      10        0      -           24_outline_trial.rst
25    all       be61a10      release PASS, own  +23.6      0         +12.1      10        0      -           25_release.rst
                               flat skew miss
26    all       6debcd0      sign-off PASS,     +23.6      0         +12.1      10        0      -           26_peak_goal.rst
                               own skew miss
27    all       ca94475      sign-off PASS,     +23.6      0         +12.1      10        0      -           27_fabric_reset_bench.rst
                               own skew miss
28    top       3e135fe      reset simulation   -          -         -          -         -      -           28_fabric_reset_length.rst
====  ========  ===========  =================  =========  ========  =========  ========  =====  ==========  =============================
