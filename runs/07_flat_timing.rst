=====================================
Run 07: Flat timing of the hierarchy
=====================================

Flat timing reads the routed netlists of all three levels (runs 04 and
05), the top's SPEF and one copy of each partition's SPEF for every
instance, with the top's constraints. Its first complete run in func at
SS missed by far more than any level's own sign-off::

    func   SS         -399.37      -436.72  FAIL setup and hold

The worst hold path started at tri_valid and ended at
u_setup/u_queue.evt_triangle. Its data arrived at 124.4 ps, the 50 ps
minimum input delay plus two buffers and an AND gate, while the capture
clock reached the register through the top's and setup's trees at
545.4 ps. The input delay had been counted from the ideal clock edge.
The constraints place every port budget against the registers' mean
clock arrival only when the flag clock_tree_built is set, and the
script had not set it. With the flag set before the constraints are
read, both modes pass at both corners:

======  ======  ==========  =========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  =========
func    SS      +39.27      +31.62
func    FF      +342.35     +12.61
shift   SS      +541.47     +42.77
shift   FF      +725.64     +16.36
======  ======  ==========  =========

The worst setup path in func lies inside setup
(u_front.u_first_multiplier, +39.3 ps against +50.3 ps in setup's own
sign-off), and the worst hold in func is a scan input inside setup at
SS. Setup is judged at SS only and hold at SS and FF; TT was not run.
The SPEF of each level is the one its finishing stage wrote, not the
sign-off command's own extraction.

A later run of the same script on the same layouts, extended to report
each clock's insertion delay and skew over the whole hierarchy, read
the same slacks and, at SS, clk_core arrivals from 414.1 ps (an SRAM's
clock pin in slice 0) to 579.4 ps (a walker register in slice 3) and
clk_fabric arrivals from 105.3 to 126.1 ps.
