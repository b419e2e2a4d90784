=============================================
Run 05: routed GDS and the first whole sign-off
=============================================

The TAPS = 5 design (RTL of commit 99f0320) with the floorplan fix of run 04
(north macro row on the M4 track grid), flow variant ``base``, to detailed
routing, fill and GDS, then ``signoff run signoff/potoroo_dnr.toml`` over
the whole configuration, in ``func`` and ``shift`` at the slow and fast
corners with extracted parasitics.

Routing
=======

The clock trunk keeps double spacing at normal width: a double-width rule
left 216 markers at the wide wires' jogs after eight iterations, because M2
to M7 allow only rectangles, so that route was stopped. Global routing had
no overflow. Detailed routing converged in 14 minutes
on 8 threads, from 10,286 violations after the first pass to 0::

    [INFO DRT-0199]   Number of violations = 577.
    [INFO DRT-0199]   Number of violations = 10.
    [INFO DRT-0199]   Number of violations = 0.

Sign-off
========

Every check passes except three items, which stand in signoff/pending:

============================ ======================================================
Check                        Result
============================ ======================================================
lock, design, bench          pass (line_pixels_per_cycle 1, latency 24)
coverage, mutants            pass (mutants: 28 of 30, 17 of 20 in control logic)
gatesim                      pass on the synthesized and the routed netlist
size, structure, crossings   pass (45,871 synthesized cells)
equiv, rtl                   pass (compared with ``scan_en`` at 0)
placement, macros, grid      pass
routing, antenna             pass (the kit has no antenna rules)
drc, lvs                     pass (DRC on 41 of the die's 204 windows; 18,114
                             markers in rules that stock blocks break too)
corners, parasitics, slack   pass: worst setup slack +15.9 ps, worst hold +10.6 ps
                             over both modes and corners
clocks, sdc, constrained,    pass
exceptions
power                        pass: 65.3 mW on the workload run (macros as given
                             by the limits)
electrical                   open: 16 scan ports meet a flip-flop with no buffer
ir                           open: VSS 3.30% (23.1 mV), VDD 3.14% (22.0 mV),
                             against 3%
goals                        pass
record                       runs/signoff.csv, written by a second whole run with
                             ``--record``, which ended SIGNOFF OPEN (26 passed)
============================ ======================================================

Own checks on the routed database:

* ``make scan-shift``: 16 of 16 chains shift a pattern through, 349 or 350
  flops in chains 0 to 14 and 656 in chain 15.
* ``make slvt-share``: 3.35% of 50,586 cells are SLVT (cap 25%), 9.55% LVT.
* ``make clock_report CLOCK_STAGE=6_final`` with the extracted parasitics:
  insertion 298.0 ps latest, 247.8 ps earliest, skew 50.2 ps at SS, worst
  clock-pin slew 42.2 ps at TT (budgets 350, 80 and 60 ps). Sign-off's clocks
  check gives a mean latency of 262 ps, 47 ps of skew and 30 ps of port skew
  at SS.

Causes of the open items
========================

* Port buffers. The flow buffers the ports during placement, before the scan
  chains are stitched to ``scan_in`` and ``scan_out``, so those 16 ports end
  on a flip-flop pin. Buffers must be added after the stitch.
* IR drop. The worst points are the distance macros (2 mW each), at the inner
  ends of the macro rows, where the M5 straps over the macros are the only
  path down from M8/M9. A denser M5/M6 grid over the macro rows, or M7
  straps there, is the next step.

.. image:: run05_routed_taps5.png
   :width: 600
