=====================================================
Run 14: spare cells and balanced chains, first route
=====================================================

The first run of release 1.2's base layers, at commit 3a8844e's flow (the
RTL of b5bff90), in the development checkout at 8 threads. Synthesis was
reused; the floorplan ran again for the new port constraints.

Spares and chains at placement
==============================

``flow/spares.tcl`` placed 48 groups on the 8 x 6 grid, 4 of them with a
``ring_clk`` flip-flop, and the stitch cut the chains from the table::

    [INFO FLW-0977] 48 spare groups placed, 4 with a ring_clk flip-flop, 5.24 um wide
    [INFO FLW-0932] Chain 0: 378 flops ... Chain 13: 379 flops
    [INFO FLW-0932] Chain 14: 336 flops
    [INFO FLW-0932] Chain 15: 336 flops

The first placement failed its layout check with 1,056 supply pins on no
net: ``global_connect`` refuses the pins of a dont_touch cell, and the 11
held cells of each group had been made dont_touch before it ran. The script
now joins the supplies first. The second placement passed every check.

Before routing, sign-off's ``equiv``, ``rtl``, ``gatesim`` and ``crossings``
checks ran on the placed netlist with the spares (a copy of the
configuration naming ``3_place.odb``, ``--only``, its own ``--out``)::

    PASS  equiv        6 of 6 items passed, 49 s
    PASS  crossings    9 of 9 items passed, 53 s
    PASS  rtl          6 of 6 items passed, 72 s
    PASS  gatesim      24 of 24 items passed, 287 s

None of the four objected to the spares, so the style stayed.

Result
======

The run reached GDS with 8 slew buffers in the ECO stage. ``make signoff``
ended SIGNOFF PASS (30 pass, 4 n/a) with 60.35 mW, setup +11.5 ps (func,
SS) and hold +6.2 ps (FF), but its own clock report failed::

    max           345.9   u_weight.u_stage12.gen_group[1].group_q[46]$_DFF_P_/CLK
    min           253.0   u_line_buffer.u_held.gen_group[3].group_q[97]$_DFF_P_/CLK
    mean          296.1
    skew           92.9

Release 1.1 had the same latest group at 323.2 ps. The late branch now held
a ``BUFx2_ASAP7_75t_L`` named ``rebuffer2795`` in the ``core_clk`` trunk,
behind a trunk buffer sized up from ``BUFx6f`` to ``BUFx12f``. Setup repair
after the tree had made both moves (``Removed 2 buffers``, ``Inserted 1
buffers``) while mending 11 endpoints of ``u_unwrap.u_stage9``, since
nothing held the tree during that repair, only during power recovery. The
64 flip-flops of ``u_weight.u_stage12`` groups 0 and 1 sat at 340 to 346 ps,
and every other register at 335 ps or less.

The fix (commit 4171d4a) holds the tree's cells and nets as dont_touch
while timing is repaired after the tree and in the ECO stage. The spare
check passed at every stage (576 cells, 67.88 um2, 1.02% of the logic area,
worst distance 11.64 um), as did the floorplan check with the new chains
and the scan-shift bench (16 of 16).

The layout, spare groups in black:

.. image:: run14_routed.png
