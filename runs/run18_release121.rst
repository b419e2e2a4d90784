======================================
Run 18: release 1.2.1, clean checkout
======================================

The release run of release 1.2.1, from a clean clone of the repository in a
folder beside the locked limits, with an empty ``HOME`` and ``build/``
linked to an empty folder under the cache. Flow steps ran at 8 threads,
views at 4.

#. Commit 61f41e8 (release 1.2's documents): ``make final``, release 1.2
   from synthesis to GDS. Its final DEF equals release 1.2's (run 16) byte
   for byte.
#. Commits 3ae3c66 and f01ae4a: ``make final-m1 ECO_LIST=update``, the
   attempts that run 17 records (the second routed clean and failed the
   slew limit).
#. Commit 98bd734 (slew buffers): ``make final-m1 ECO_LIST=update`` made
   the revision. Release 1.2's stages were up to date by their digests; the
   patched RTL's synthesis and the metal ECO ran. The list of used spares
   that it wrote is commit 10bb028.
#. Commit 10bb028: ``SIGNOFF_ARGS=--record make signoff``, with ``make -j2
   handoff`` and ``make -j2 handoff-m1`` beside it. runs/signoff.csv, as the
   run wrote it, is commit f01a0ad.
#. Commit e3e505d changes only the spare check's make rule (below).
#. Commit f01a0ad: ``make handoff handoff-check``, ``make handoff-check-m1``
   and ``signoff run ... --release`` on both configurations.

The metal ECO
=============

::

    [INFO FLW-0982] 51 gates in the patch
    [INFO FLW-0984] access_error register: spare_g46_flop
    [INFO FLW-0998] _00329_: 414 ps at SS, 3 patch loads behind spare_g45_buf
    [INFO FLW-0998] _00016_: 288 ps at SS, 2 patch loads behind spare_g46_buf
    [INFO FLW-0999] worst slew on the touched nets 244 ps at SS (placement estimate)
    [INFO FLW-0989] 53 spare gates and spare_g46_flop used, 84 nets touched
    [INFO FLW-0995] 46777 signal nets stripped: ECO_ROUTE_ALL: every signal net is routed again
    [INFO FLW-0992] Route round 1 ends with 0 markers.

No spare was swapped during the route. The net comparison with release
1.2's final DEF (``6_eco_nets.rpt``)::

    nets before 48222, after 48275
    nets touched by the patch 84: 53 new, 31 with changed pins
    nets removed 0
    nets whose wiring changed 34374: 84 touched, 34290 others, of them 1 clock nets
      clock net rerouted: clknet_2_0__leaf_u_norm_f1.u_stage19.gen_group\[2\].gated_clk

Every signal net but the clock nets was stripped and routed again from its
global route, and 34,290 of the untouched ones came out with other wires.
This is far from the plan's "only the nets whose pins changed", and run 17
gives the cause: a route of the touched nets alone always stopped on a pin
without an access point (DRT-1231). The clock nets kept their wires, but
their extracted capacitance follows the new signal wires beside them (see
the clock figures below).

``make signoff``
================

::

    fourstate          PASS     3463 core and 171 ring cycles judged
    scan-shift         PASS     16 passed, 0 failed
    slvt-share         PASS     3.97% of the cells
    clock_6_final      PASS     insertion 327.0, skew 69.5, slew 44.0 ps
    slice_3_place ... slice_6_final     PASS  worst 0.000 um, 0 of 1776 over 1.0 um (5 rows)
    spares_3_place ... spares_6_final   PASS  576 cells, 67.88 um2, worst 11.64 um (5 rows)
    floorplan_3_place  PASS     0 items fail, 5975 of 5975 flops chained
    signoff            PASS     SIGNOFF PASS, 29 pass, 5 n/a
    m1/fourstate       PASS     3463 core and 171 ring cycles judged
    m1/scan-shift      PASS     16 passed, 0 failed
    m1/slvt-share      PASS     3.97% of the cells
    m1/clock_6_final   PASS     insertion 339.1, skew 71.9, slew 46.0 ps
    m1/slice_6_final   PASS     worst 0.000 um, 0 of 1776 over 1.0 um
    m1/spares_6_final  FAIL     576 cells, 67.88 um2, worst 11.64 um
    m1/access-netlist  PASS     2 of 2 runs pass at TAPS = 5
    m1/eco_nets        PASS     34374 rerouted: 84 touched, 34290 others (1 clock)
    m1/signoff         PASS     SIGNOFF PASS, 29 pass, 5 n/a
    cases-check        PASS     0 of 18 files differ

    SIGN-OFF SUMMARY FAIL: 1 of 26 rows failed

The revision's spare row failed on a path, not on the database::

    FAIL spare list build/flow/results/asap7/potoroo_dnr/base/spare_cells.txt not found

The summary named release 1.2's spare list from the project's root, while
the check runs in the flow's work folder. Commit e3e505d passes the list as
an absolute path, and the same check on the same database then passed::

    pass 0 used spare pins off their listed nets
    pass 0 spare inputs off their group's tie net
    pass 0 spares with the wrong dont_touch
    free spares 522 of 576
    CHECK PASS

The whole summary was not run again. The two planted faults that use this
check ran in the release run of ``signoff/potoroo_dnr_m1.toml``.

Sign-off figures of the revision
================================

::

    slack/setup/func/SS: 0.0112 ns, m_axis_tready to u_stream_out.u_skid_1.gen_group[1].u_gate.u_icg/ENA
    slack/hold/func/SS: 0.028282 ns, u_phase.u_cordic_f0.u_stage8.q[6]$_DFF_P_/QN to u_phase.u_cordic_f0.u_stage8.q[9]$_DFF_P_/SI
    hold, func, FF: 0.007224 ns
    electrical/slew/func/SS: 0 pins over; worst _51674_/B 0.2847 ns (at most 0.32)
    clocks/slew/func/TT: 46.694 ps (at most 60); 0 of 5975 pins over
    clocks/port_skew/func/SS/core_clk: 0.030597 ns (at most 0.05), mean 0.2866
    power/total: 60.32 mW on the run test=workload, mode func, corner TT
    ir/drop/VSS: 1.7204 % (at most 3), 12 mV
    frozen: base_layers, pins, pin_order, outline, clock_tree, M8, M9: 0 changes
    routing: 0 of 48275 signal nets open, 0 violations, 0 shorts
    coverage: lines 100 % (332 of 332), branches 98.765 % (160 of 162)
    mutants: 28 of 30 caught, control 18 of 20

The mean ``core_clk`` arrival at SS is 286.6 ps against release 1.2's
276.1 ps (+10.5 ps), at TT 218.9 against 211.2 ps and at FF 181.5 against
175.3 ps. Only one clock net has new wires, so the move comes from the
coupling of the rerouted signal wires to the clock wires, which the
extraction counts.

.. image:: run18_routed.png
   :alt: Routed revision: the 54 used spares red, the other spares black

Hand-off and release checks
===========================

``make handoff handoff-check`` (release 1.2's views, rebuilt here): CHECK
PASS. ``make handoff-check-m1``: every part passed but the reference part::

    lef: 0 misses
    SS func: 188 ports, 374 slacks, 0 misses      (and so at TT, FF, and in shift)
    MISS: mean core_clk arrival at SS is 286.6 ps, +10.5 ps from the release's 276.1 ps (limit 10 ps)
    mean core_clk arrival at TT: 218.9 ps, release 211.2 ps, +7.7 ps ok
    mean core_clk arrival at FF: 181.5 ps, release 175.3 ps, +6.2 ps ok
    clock-tree arcs: 48 tables, 4 over 10 ps or without counterpart MISS, largest +11.5 ps (core_clk max_clock_tree_path cell_rise at SS, early model)
    reference: 5 misses
    CHECK FAIL

``make handoff-changes-m1`` wrote doc/generated/changes_1_2.rst: 790 of
4,536 port-arc tables more than 10 ps from release 1.2's.

``signoff run signoff/potoroo_dnr.toml --release`` (commit f01a0ad)::

    PASS  lock         3 of 3 items passed
    PASS  faults       20 of 20 items passed
    PASS  record       19 of 19 items passed
    SIGNOFF PASS potoroo_dnr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/potoroo_dnr_m1.toml --release`` (commit df5dbba, the
miss in signoff/pending)::

    PASS  lock         2 of 2 items passed
    ERROR faults       3 of 6 items passed
        error handoff_m1_lef_pin_shifted: the command fails without the fault
        error handoff_m1_arrival_shifted: the command fails without the fault
        error handoff_m1_clock_tree_shifted: the command fails without the fault
    PASS  record       19 of 19 items passed
    SIGNOFF FAIL potoroo_dnr_m1 (not signed off): 30 passed; failed: faults; not applicable: antenna, rebuilt, levels

The three faults that failed plant their change into views whose reference
part already misses; the other three (``spare_input_untied``,
``used_spare_list_edited``, ``eco_clear_without_data``) were caught.
Release 1.2.1 is therefore not released. What would close it is a route of
fewer nets than every signal net, so that the clock nets keep their
neighbours: the touched nets alone stopped on DRT-1231 (run 17), and the
touched nets with those of cells within 1 um of the used spares stopped on
a pin 1.08 um from one (a trial in run 17's working build).
