=================================
Run 06: Whole sign-off of the top
=================================

The top's layout of run 05 was given a whole sign-off run, with the
partitions' passing runs of run 04 as their level reports (commit
f10c7f6 and the documents after it, with no change to RTL, constraints
or layout).

Every check passed but record, which failed only because
runs/signoff.csv had no row for genet_bin yet::

    PASS  drc          3 of 3 items passed, 1587 s
    PASS  levels       2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL genet_bin (not signed off): 29 passed; failed: record

The main figures are listed below.

===================================  ==================
Figure                               Run 06
===================================  ==================
Setup slack at SS                    +82.7 ps
Hold slack at FF                     +13.8 ps
Static IR drop                       1.47% (limit 1.5%)
Power, workload                      175.6 mW (estimate)
Mutants caught                       27 of 30, 19 of 20
Lines and branches covered           100%, 100%
Router and DRC markers               0, 0
===================================  ==================

A second whole run with --record, on the same files, wrote the row and
gave SIGNOFF PASS genet_bin with 29 checks passed (runs/signoff/).
