=================================================
Run 02: carry-save datapath, TAPS = 9, placed
=================================================

The RTL of commit 4d4632b (carry-save datapath stages) through the same flow
(variant ``base``, flow of commit 02939c1), to detailed placement with timing
repair at SS and FF.

Stage report after synthesis
============================

``scripts/stage_report.sh`` synthesizes as the flow does and times each
register group at SS with no wire load. Worst slack and logic delay of the
slowest groups, before (run 01's RTL) and after:

============== ================== ==================
Stage          Before (ps)        After (ps)
============== ================== ==================
slice 16       +146 / 693 logic   +261 / 578 logic
norm 20        +150 / 679         +300 / 559
CORDIC 5       +156 / 697         +250 / 600
CORDIC 4       +156 / 693         +271 / 593
unwrap 9       +162 / 680         +270 / 585
CORDIC 3       +178 / 684         +262 / 603
============== ================== ==================

Each CORDIC pair of micro-rotations takes 441 to 478 ps when the phase unit
is synthesized alone, which is the test of two micro-rotations a stage.

Placed results
==============

=================================== ======================= ===============
Figure                              Run 01                  Run 02
=================================== ======================= ===============
Cells after synthesis               59,569                  57,296
Cells after detailed placement      62,872                  57,409
Flip-flops                          6,095                   6,681
Die                                 183.60 x 122.04 um      181.44 x 120.96 um
Utilization after the scan swap     54.01%                  53.82%
Setup at SS (func)                  -353.5 ps, -87.3 ns     +3.1 ps, 0
Hold at SS / FF (func)              met                     +36.9 / +20.0 ps
Setup at FF (func)                  met                     +283.8 ps
Slice registers off their sites     0 of 2,084              0 of 2,226
=================================== ======================= ===============

The worst setup path is now stage 9 of the unwrap unit (+3.1 to +7.7 ps),
then the stream-in slot generator (+31 ps). Placed timing is within the
project's 5% of the period with no margin to spare, so the clock tree's
uncertainty is not yet paid for.

Cells by unit at synthesis (flat netlist, counted by register fan-in cone):

============== ====== ======= =============== ====== =======
Unit           Cells  Flops   Unit            Cells  Flops
============== ====== ======= =============== ====== =======
u_slice_f0     9,196  681     u_unwrap        2,174  104
u_slice_f1     8,995  681     u_line_buffer   1,950  747
u_phase        8,456  436     u_window        1,552  432
u_weight       5,958  266     u_reciprocal    1,366  143
u_norm_f0      5,125  368     u_window_f0/f1  2,135  864
u_norm_f1      4,910  368     u_weight_sum    659    12
u_config       2,887  1,012   stream, control 1,842  565
============== ====== ======= =============== ====== =======

.. image:: run02_place_taps9.png
   :width: 600

Not run: clock tree, routing, sign-off timing with extracted parasitics.
