==================================================
Run 04: clock tree and the first detailed route
==================================================

The TAPS = 5 design (RTL of commit 99f0320) through placement, clock tree
synthesis and routing, flow variant ``base``. The clock-tree settings are in
the "Clocks and clock gating" part of the specification's floorplan notes.

Clock tree
==========

``make clock_report`` on the tree, placement parasitics, SS unless stated:

=========================== ========== ============
Figure                      Measured   Budget
=========================== ========== ============
Insertion, latest pin       335.6 ps   350 ps
Insertion, earliest pin     268.2 ps
Mean arrival                301.3 ps
Skew                        67.4 ps    80 ps
SRAM clock pins             +10 to +22 ps from the mean
Worst clock-pin slew, TT    49.7 ps    60 ps
=========================== ========== ============

Three attempts led there. An LVT tree gave 447 ps of insertion, so the
clock buffers and gates moved to SLVT and a ``BUFx16f`` now drives the wire
from the corner pin. Its worst clock-pin slew was still 107 ps, from leaf
buffers that the builder had put in the macro channels up to 75 um from
their flip-flops, so leaf buffers with over 45 ps of slew are moved to the
middle of their loads. The SRAM clock pins are taken off the tree before
synthesis and hung on the register tree after it, each behind its own
buffer.

After the SDC was sourced again with the built tree and timing was repaired
at both corners (func, placement parasitics): setup +1.1 ps at SS, hold
+49.2 ps at SS and +19.7 ps at FF, with about 2,760 hold buffers. The SLVT
share rose from 0.05% to 3.38% of cells (``make slvt-share``). Sign-off's
structure, crossings and gatesim checks pass on this database and on the
synthesized netlist (gatesim 22 of 22 runs, from three random starts and
all ones).

Global and detailed routing
===========================

Global routing had no overflow, at 17% of the resources (M2 37%, M3 27%,
M4 19%)::

    M2              392291        145670           37.13%             0 /  0 /  0
    M3              530234        141261           26.64%             0 /  0 /  0
    Total          2378411        408491           17.17%             0 /  0 /  0

Detailed routing went from 10,509 violations to 21 by the ninth iteration
and then stayed between 21 and 45 for thirteen more iterations, so the run
was stopped. The remaining markers were shorts between signal wires and the
M4 obstruction of the three north macros, at their pins. Those macros are
turned R180 against the north core edge, which puts their M4 pins half a
track pitch (0.024 um) off the M4 tracks, and the router could not reach
them without touching the obstruction.

Fix
===

The floorplan script now lowers the north macro row by the pins' offset from
the M4 track grid (0.012 um offset, 0.048 um pitch), so that every macro pin
lies on a track. The run is repeated from the floorplan.

Not run in this record: the routed database, GDS, parasitic extraction and
a whole sign-off run.
