=============================================
Run 01: first full-size placement, TAPS = 9
=============================================

The first synthesis of the full RTL (commit 12fb363) taken through the
floorplan, scan swap, bit-slice placement and detailed placement with timing
repair at the slow and fast corners (flow variant ``snap``). Placement
parasitics, ideal clocks.

Results
=======

=================================== ===============
Figure                              Value
=================================== ===============
Cells after synthesis               59,569
Cells after detailed placement      62,872 (3,876 taps not counted)
Flip-flops (all scan after swap)    6,095
Die                                 183.60 x 122.04 um
Utilization after the scan swap     54.01%
Setup at SS (func)                  WNS -353.5 ps, TNS -87.3 ns
Hold at SS and FF (func)            met
=================================== ===============

Worst endpoints at SS, from the flow's timing report::

    u_norm_f1.u_stage20 ... group_q[21]/D (SDFHx1_ASAP7_75t_R)  938.5 1291.9 -353.5 (VIOLATED)
    u_slice_f1.u_stage16 ... group_q[99]/D (SDFHx1_ASAP7_75t_R)  926.9 1218.9 -292.0 (VIOLATED)
    u_slice_f0.u_stage17 ... group_q[66]/D (SDFHx1_ASAP7_75t_R)  929.8 1216.4 -286.6 (VIOLATED)

Diagnosis
=========

The normalizer's stage 20 held a 13x13 product and its carry chain in one
stage, a path of about 30 cells (XNOR, AO221, MAJ). The accumulate slices'
stage 16 held complete 8x12 products, and stage 17 the first adder levels,
each with a carry-propagate add at its end. ABC then relaxes every other
stage toward the slowest one, so the whole datapath ended near 650 to 700 ps
of logic before placement.

Fix
===

Carry-save forms between stages (Booth-recoded replica weights, partial
products reduced to carry-save rows in stage 16, final add in stage 18),
the normalizer's product and remainder in carry-save form across its four
stages, a one-product Newton step, and a select between both second
micro-rotations of each CORDIC pair. scripts/stage_report.sh measures each
stage after synthesis; see run 02.

.. image:: run01_place_taps9.png
   :width: 600

Coloured cells are registers by unit (blue the f0 slice, purple the f1
slice, red the phase unit, olive the line buffer, yellow the configuration);
grey cells are logic, dark blocks the SRAM macros.
