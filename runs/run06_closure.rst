=====================================================
Run 06: fixed outline, scan port buffers, supply grid
=====================================================

The RTL of commit b5bff90 (the framing-error status, the one change after
freeze) with three fixes to the flow, each at the cause of a run 05 miss:

* The outline is fixed in the flow's configuration (168.48 x 112.32 um die,
  2.16 um core margin). The floorplan only reports the utilization after the
  scan swap: 54.78%.
* The scan ports get their port buffers in the placement stage, as the
  chains are stitched, before timing repair. ``scan_en`` is taken behind its
  port buffer.
* The supply grid is built from the macros' currents (the plan's power grid
  section): a grid of its own for each SRAM with 7 or 4 M5 straps a net over
  its pins, and M8 at a 10.8 um pitch instead of 21.6.

The flow ran from synthesis to GDS on 8 threads in 35 minutes (global
placement 2, clock tree 3, global route 5, detailed route 15). The new ECO
stage was left out of this run; run 07 is its first use.

Placement and routing
=====================

========================================== ===============================
Figure                                     Run 06
========================================== ===============================
Placed cells (without taps)                45,751 (189 port buffers)
Worst setup / hold slack after placement   +4.9 / +20.0 ps (flow estimate)
Worst setup / hold slack after the tree    +0.4 / +17.4 ps (flow estimate)
Global route overflow                      0 on every layer
Detailed route                             10,939 violations after the
                                           first pass, 0 after 8 passes
Slice registers                            1,776, worst 0.000 um at
                                           3_place, 4_cts, 5_route, 6_final
PDN-0110 (no via to a macro pin)           0 (110 a rail in run 05)
========================================== ===============================

Global route, from ``5_1_grt.log``::

    M2              392255        145694           37.14%             0 /  0 /  0
    M3              530292        143438           27.05%             0 /  0 /  0
    M4              405419         73524           18.14%             0 /  0 /  0
    M5              424745         15503            3.65%             0 /  0 /  0
    M6              308265         27389            8.88%             0 /  0 /  0
    M7              311845           494            0.16%             0 /  0 /  0

Cells by kind on the routed database (``make cell-kinds``):

============== ======= ============== =======
Kind           Count   Flavor         Count
============== ======= ============== =======
flip-flops     5,927   RVT            43,045
clock gates    269     LVT            5,443
clock buffers  1,574   SLVT           1,817 (3.61%)
hold buffers   3,100
repair buffers 1,072
port buffers   189
logic          38,174
total          50,305
============== ======= ============== =======

Sign-off checks on the routed database
======================================

``signoff run --only lock,corners,parasitics,slack,clocks,electrical,ir,placement,grid,macros``:

============================ =========================================================
Check                        Result
============================ =========================================================
slack                        pass: setup +16.2 ps (func, SS), hold +13.6 ps (FF)
ir                           pass: VSS 1.78% (12.5 mV), VDD 1.76% (12.3 mV), against
                             3%; the plan expected 1.82% and 2.00%
electrical, port buffers     pass: 0 ports meet logic without a buffer
electrical, slew             fail: 16 (SS), 17 (TT) and 31 (FF) scan-enable pins over
                             0.32 ns, worst 0.349 ns at FF on
                             ``u_norm_f1.u_stage19.gen_group[5].group_q[184]/SE``
clocks                       pass: mean arrival 272 ps at SS, skew 57 ps, clock-pin
                             slew 36.9 ps at TT
placement, grid, macros      pass
============================ =========================================================

Worst setup path at SS (func), from ``timing/func/SS/setup.rpt``::

    slack +16.2 ps, core_clk
      from s_axis_tvalid
      to   u_stream_in.u_generator.q[22]$_SDFF_PP1_
        66.9 ps  _62863_/Y (AND2x2_ASAP7_75t_SL)
        55.7 ps  _62876_/Y (OA22x2_ASAP7_75t_R)
        50.5 ps  input116/Y (BUFx2_ASAP7_75t_L)
      data arrival 1169.4 ps

Worst hold path at FF, from ``timing/func/FF/hold.rpt``::

    slack +13.6 ps, core_clk
      from scan_in[4]
      to   u_line_buffer.u_held.gen_group[2].group_q[87]$_DFF_P_
        18.3 ps  hold2904/Y (BUFx2_ASAP7_75t_R)
        12.0 ps  scan_in_4_port_buffer/Y (BUFx2_ASAP7_75t_L)
      data arrival 225.7 ps

The drop map at the same colour scale as run 05's (blue none, red 3%), worst
point marked:

.. image:: run06_ir_vss.png

Run 05 for comparison:

.. image:: run05_ir_vss.png

The worst point moved from the north distance macro (23.1 mV) to a clock
buffer beside the north macro row (12.5 mV), and the macros no longer stand
out of their surroundings.

The new miss
============

Scan enable now leaves its port buffer and is spread by the placement
repair's buffer tree to 5,927 SE pins. In run 05 the SE pins hung on the
port's net, behind hold buffers. The repair met the pins' 320 ps limit on
its own wire estimate, but the extracted wires of a few long branches in the
normalizer slices are slower. This is fixed in run 07 by the ECO stage on
this routed database, not by a new run of the flow.

What was not run: the whole sign-off (bench, mutants, DRC, LVS, power and
the rest) waits for run 07's database.
