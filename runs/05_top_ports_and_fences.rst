=====================================
Run 05: Top port buffers and fences
=====================================

Run 04 left the top failing three checks: 188 ports meeting logic with
no buffer, 46 pins over the 0.32 ns slew limit at SS (worst 0.50 ns),
and 6 clock pins of the control crossing's hold registers at 91.9 ps
against 60 ps at TT.

Cause. The triangle ports had no rows between their pins and setup's
north edge, and the flow left ports wired only to a partition pin
unbuffered. The west column's fence stayed in the database after
placement, so clock-tree and repair buffers, which join no group, were
legalized 40 to 57 um away in the south strip, far from the clock gate
and the gate they served.

Fix. The partitions were moved 4 um down (north edges at y = 122 um),
which gives the top rows in the north margin, every port gets a buffer
beside its pin, and the top's fences are removed once placement ends.
The outline stays 650 x 130 um and the channels 8.208 um.

The figures before and after are listed below.

===================================  ==================  ==================
Figure                               Run 04              Run 05
===================================  ==================  ==================
Ports without a buffer               188                 0
Pins over the slew limit, SS         46                  0
Clock-pin slew at TT                 91.9 ps             27.2 ps
Setup slack at SS                    +51.0 ps            +82.7 ps
Hold slack at FF                     +3.7 ps             +13.8 ps
===================================  ==================  ==================

Unchecked. Run 05 ran slack, electrical, clocks, sdc, constrained,
placement, macros, grid and routing only. The partitions' layouts were
not rebuilt, and their final DEF and GDS are the ones signed off in
run 04.
