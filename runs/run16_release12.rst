===================================
Run 16: release 1.2, clean checkout
===================================

The release run of release 1.2, from a clean clone of the repository in a
folder beside the locked limits, so that sign-off's lock check compares
them, with an empty ``HOME`` and ``build/`` linked to an empty folder under
the cache. Every flow step ran at 8 threads, the views at 4.

#. Commit 0aa7c0a: ``make final``, synthesis to GDS (55 minutes, beside
   other runs). Its final DEF equals run 15's byte for byte.
#. Commit 8cbe1f5 (the ECO clock pad, ``BUFx3_ASAP7_75t_L`` for
   ``BUFx4_ASAP7_75t_L``): ``make final`` found only the ECO stage's digest
   changed and redid the ECO stage and the finish (11 minutes). The ECO put
   in the pad and 7 slew buffers::

       5_route_routed.odb: setup WNS 22.5 ps, hold WNS 7.3 ps, 0 slew and 0 capacitance misses, both corners
       5_route.odb: setup WNS 22.9 ps, hold WNS 6.6 ps, 0 slew and 0 capacitance misses, both corners

#. The same commit: ``SIGNOFF_ARGS=--record make signoff`` (17 of 17 rows
   pass) and ``make -j2 handoff``. runs/signoff.csv, as the run wrote it,
   is commit b17d19c.
#. Commit b17d19c: ``make handoff handoff-check`` (the views were up to
   date), then ``signoff run signoff/potoroo_dnr.toml --release``, which
   failed on one planted fault's build (below).
#. Commit f86c20b, which changes only that fault's script: ``signoff run
   signoff/potoroo_dnr.toml --release`` again.

``make signoff``
================

::

    signoff            PASS     SIGNOFF PASS, 29 pass, 5 n/a
    fourstate          PASS     3463 core and 171 ring cycles judged
    scan-shift         PASS     16 passed, 0 failed
    slvt-share         PASS     3.97% of the cells
    clock_6_final      PASS     insertion 327.0, skew 69.5, slew 44.0 ps
    slice_3_place ... slice_6_final     PASS  worst 0.000 um, 0 of 1776 over 1.0 um (5 rows)
    spares_3_place ... spares_6_final   PASS  576 cells, 67.88 um2, worst 11.64 um (5 rows)
    floorplan_3_place  PASS     0 items fail, 5975 of 5975 flops chained
    cases-check        PASS     0 of 18 files differ

Worst paths and clocks (sign-off report)::

    slack/setup/func/SS: 0.013192 ns, m_axis_tready to u_stream_out.u_skid_1.gen_group[1].u_gate.u_icg/ENA
    slack/hold/func/SS: 0.028393 ns, u_phase.u_cordic_f0.u_stage8.q[7]$_DFF_P_/QN to u_phase.u_cordic_f0.u_stage8.q[8]$_DFF_P_/SI
    slack/output_hold/func/SS: 0.10972 ns, spare_g01_flop/QN to scan_out[1]
    clocks/slew/func/TT: 44.687 ps (at most 60), u_line_buffer.read_done$_SDFF_PP0_/CLK
    clocks/port_skew/func/SS/core_clk: 0.029357 ns (at most 0.05), 0 of 228 port registers over
    ir/drop/VSS: 1.7203 % (at most 3), 12 mV at u_line_buffer.u_sram_f0_odd.u_macro (65.276, 89.352)
    ir/drop/VDD: 1.7161 % (at most 3), 12 mV at clkbuf_0_u_line_buffer.u_held.gen_group[1].gated_clk (54.486, 25.65)
    routing: 0 of 48222 signal nets open, 0 violations, 0 shorts

Own clock report at SS (``make clock_report CLOCK_STAGE=6_final``)::

    max           327.0   u_weight.u_stage12.gen_group[1].group_q[38]$_DFF_P_/CLK
    min           257.5   u_line_buffer.u_held.gen_group[3].group_q[97]$_DFF_P_/CLK
    mean          296.9
    skew           69.5

The chains as stitched and kept through the reorder: 0 to 13 hold 378 or
379 flip-flops (limit 379 = 5,303 / 14 rounded up), 14 and 15 hold 336
each; the worst spare distance is 11.64 um, from the clock gate
``u_unwrap.u_settings.gen_group[0].u_gate.u_icg`` in the middle band to
``spare_g17_buf``.

``make handoff-check``
======================

CHECK PASS, every part run:

=============== ==============================================================
Part            Result
=============== ==============================================================
lef             193 pins, shapes by layer and side, obstructions; 0 misses
liberty         30 ``func`` and 18 ``shift`` arcs at each of SS, TT and FF;
                setup and hold against the derated block, clock to output
                against the underated block; 0 misses
sdc             both modes, three corners, largest port difference 0.49 ps;
                0 misses
budget          188 ports (374 slacks) in ``func`` and 189 (376) in
                ``shift`` at each corner; 0 negative, 0 models more than
                1 ps above the block (largest +0.5 ps, ``m_axis_tready``
                setup at SS)
reference       against release 1.1's views: die, 191 pin shapes and 15
                straps equal; mean ``core_clk`` arrival +2.9, -0.9 and
                -3.3 ps at SS, TT and FF; clock-tree arcs within 8.5 ps;
                chains and 1,864 of 4,536 port-arc tables reported
=============== ==============================================================

doc/generated/ holds this run's copies of ``budget_slack.rst``,
``changes_1_1.rst`` and ``budgets.rst``; ``pin_table.rst`` is unchanged.

Release sign-off
================

The first release sign-off, at b17d19c, ended::

    ERROR faults       19 of 20 items passed, 757 s
        error slvt_overuse: the fault's build failed, which is no catch [...]:
        [ERROR ODB-0368] Attempt to change master of dont_touch instance spare_g01_tie
    SIGNOFF FAIL potoroo_dnr (not signed off): 29 passed; failed: faults

The fault swaps every second RVT logic cell to SLVT, and the spares' tie
cells are now RVT and dont_touch. Its script passes over dont_touch cells
since commit f86c20b (20,979 cells swapped, ``make slvt-share`` fails at
47.03%). The second release sign-off, at f86c20b, ended::

    PASS  faults       20 of 20 items passed, 738 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS potoroo_dnr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Lock passed (0 of 24 locked files missing or changed, 0 pending rows off
the locked list). Each fault's command exited non-zero with its expected
line; the new ones printed ``master NAND2x1_ASAP7_75t_SL, listed
NAND2x1_ASAP7_75t_L``, ``moved 2.000 um from its listed place``, ``FAIL
scan_in[13] ring_clk`` and ``MISS: optimistic model on s_axis_tdata[5] in
func at SS``. The figures equal those of ``make signoff``.

Power (``make breakdown`` on this run's sign-off folder) is in the release
notes' 1.2 section: 60.309 mW, of which 0.053 mW on the spare flip-flops'
clock pins and 0.100 mW in the 10 leaf buffers that drive them, shared with
30 other sinks.

The layout, spare groups in black, and the VDD drop map:

.. image:: run16_routed.png

.. image:: run16_ir_vdd.png
