=====================================
Run 03: TAPS = 5, placed
=====================================

The same RTL and flow as run 02 (commits 4d4632b and 02939c1) with the top
at ``TAPS = 5`` (flow variant ``taps5``), to decide the tap count. The
specification's rule is to set ``TAPS`` to the value whose cell count after
detailed placement comes nearest 50,000, counted without taps, fill or decap.

Counts for every value tried
============================

========== ================= ================= ========================
TAPS       Synthesis cells   Placed cells      Distance from 50,000
========== ================= ================= ========================
9 (run 02) 57,296            57,409            +7,409
5 (run 03) 45,877            46,020            -3,980
========== ================= ================= ========================

``TAPS`` is set to 5, and the planned size of about 50,000 cells is corrected
to about 46,000 at this tap count. The cross of five taps is the smallest
setting that the requirements accept. No other value is defined, because the
window is either the full 3x3 or the cross.

Placed results at TAPS = 5
==========================

=================================== ===============
Figure                              Value
=================================== ===============
Flip-flops                          5,900
Die                                 168.48 x 112.32 um (aspect 1.500)
Utilization after the scan swap     54.58%
Setup at SS (func)                  WNS -0.2 ps, TNS -0.2 ps
Hold at SS / FF (func)              +46.4 / +19.8 ps
Setup at FF (func)                  +260.9 ps
Slice registers off their sites     0 of 1,776
=================================== ===============

One endpoint misses by 0.2 ps, in stage 9 of the unwrap unit::

    u_unwrap.u_stage9.gen_group[1].group_q[52]/D (SDFHx1_ASAP7_75t_R)  905.4  905.6  -0.2 (VIOLATED)
    u_stream_in.u_generator.q[22]/D (SDFHx1_ASAP7_75t_R)              929.2  888.9  40.3 (MET)

Unwrap stage 9 is the slowest stage at both tap counts, because it forms
``m1 * p0 - m0 * p1`` and reads the unwrap table at both candidate indices
in one stage. It is the first candidate for more work before the clock tree
takes its share of the margin.

Cells by unit at synthesis, TAPS = 5 (``make unit_report``, flat netlist
counted by register fan-in cone):

============== ====== ======= =============== ====== =======
Unit           Cells  Flops   Unit            Cells  Flops
============== ====== ======= =============== ====== =======
u_phase        8,784  436     u_unwrap        2,305  104
u_slice_f0     5,242  471     u_line_buffer   1,934  747
u_slice_f1     5,175  471     u_reciprocal    1,362  143
u_norm_f0      5,205  368     u_window        1,282  368
u_norm_f1      4,904  368     u_window_f0/f1  1,701  768
u_weight       3,166  138     u_weight_sum    231    11
u_config       2,684  940     stream, control 1,908  569
============== ====== ======= =============== ====== =======

.. image:: run03_place_taps5.png
   :width: 600
