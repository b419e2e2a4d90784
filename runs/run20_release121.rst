======================================
Run 20: release 1.2.1, clean checkout
======================================

The release run of release 1.2.1 with the held route, from a clean clone
of the repository in a folder beside the locked limits, with an empty
``HOME`` and ``build/`` linked to an empty folder under the cache. Flow
steps ran at 8 threads, views at 4.

#. Commit fb6ef6c: ``make final``, release 1.2 from synthesis to GDS (49
   minutes). Its final DEF equals release 1.2's (run 16) byte for byte.
#. Commits 9e8c6ac, 227335a, 9c7d01c and 7340dda: ``make final-m1``, the
   attempts that run 19 records, each stopped in or after its route.
#. Commit 1fb3dfd: ``make final-m1`` made the revision. Release 1.2's stages
   were up to date by their digests. The list of used spares that it
   checked is run 18's, unchanged.
#. Commit 1fb3dfd: sign-off's checks of function on the rewired database,
   ``-D stage=6_0_rewired``, ``--out build/signoff_m1_rewired``: structure
   (28 s), crossings (58 s), equiv (61 s), frozen (73 s), rtl (93 s) and
   gatesim (488 s) passed.
#. Commit 0d3c1d8 (only the flow's log clean-up and the pending list
   changed since): ``SIGNOFF_ARGS=--record make signoff`` as one whole run,
   with ``make -j2 handoff`` and ``make -j2 handoff-m1`` beside it.
   runs/signoff.csv, as the run wrote it, is commit 000cd41.
#. Commit 000cd41: ``make handoff-check``, ``make handoff-check-m1``, then
   ``signoff run signoff/potoroo_dnr.toml --release`` and ``signoff run
   signoff/potoroo_dnr_m1.toml --release``. Release 1.2.1 is commit 000cd41.

The logs of the held route's earlier attempts in the same build
(``6_0_held_route.log``, ``6_0_splice.log`` and ``6_0_held_route_3.log``)
were left beside the release's; the flow now removes them at the start of
its stages (commit 45fe4bc).

The held route
==============

The rewiring and the pin access screen (one round)::

    [INFO FLW-0982] 51 gates in the patch
    [INFO FLW-0984] access_error register: spare_g46_flop
    [INFO FLW-0998] _00329_: 414 ps at SS, 3 patch loads behind spare_g45_buf
    [INFO FLW-0998] _00016_: 288 ps at SS, 2 patch loads behind spare_g46_buf
    [INFO FLW-0989] 53 spare gates and spare_g46_flop used, 84 nets touched
    [INFO FLW-1006] pin access screen: 54 used spares, 0 with a pin that cannot be reached; 9 excluded spares, 9 reachable

The route, the splice and the check, round by round (about six minutes in
all)::

    round 1
    [INFO FLW-1005] 48191 nets held as special wires (870451 shapes), 1498 of them clock nets; 84 nets to route
    [INFO FLW-1009] 84 nets routed, 0 left unrouted, 0 markers
    [INFO FLW-1037] 20 corner patches on new wiring
    [INFO FLW-1036] check after the splice: 2 markers on nets with new wiring (2 to route again, 2 held nets to release), 83 between held nets alone
    round 2
    [INFO FLW-1005] 48271 nets held as special wires (874695 shapes), 1498 of them clock nets; 4 nets to route
    [INFO FLW-1009] 4 nets routed, 0 left unrouted, 0 markers
    [INFO FLW-1037] 3 corner patches on new wiring
    [INFO FLW-1036] check after the splice: 0 markers on nets with new wiring (0 to route again, 0 held nets to release), 18 between held nets alone

The router went from 287 markers to 0 in six iterations in round 1 (55 s).
The two markers left after round 1's patches, both corner spacing on M3::

    spare_g45_tie_lo  with held _23814_  at (113.7060 101.2190)
    m1_data_4_d       with held net2614  at (127.8180 101.4670)

Round 2 routed those two nets again with ``_23814_`` and ``net2614``
released. The markers between held nets alone are release 1.2's (83 in the
box of round 1's wiring, 18 in round 2's smaller box); sign-off judges
none of them.

The net comparison with release 1.2's final DEF (``6_eco_nets.rpt``)::

    nets before 48222, after 48275
    nets touched by the patch 84: 53 new, 31 with changed pins
    nets removed 0
    held nets released and routed again 2, of them 2 with changed wiring
      released: _23814_: round 1: Corner Spacing with spare_g45_tie_lo _23814_ on M3 at (113.7060 101.2190)
      released: net2614: round 1: Corner Spacing with net2614 m1_data_4_d on M3 at (127.8180 101.4670)
    nets whose wiring changed 86: 84 touched, 2 released, 0 others, 0 clock nets
    CHECK PASS

Against run 18: 34,374 nets with new wiring, one of them a clock net.

.. image:: run20_routed.png
   :alt: Routed revision: the 54 used spares red, the other spares black, the 86 routed nets black lines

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
    m1/clock_6_final   PASS     insertion 327.0, skew 69.4, slew 44.0 ps
    m1/slice_6_final   PASS     worst 0.000 um, 0 of 1776 over 1.0 um
    m1/spares_6_final  PASS     576 cells, 67.88 um2, worst 11.64 um
    m1/access-netlist  PASS     2 of 2 runs pass at TAPS = 5
    m1/eco_nets        PASS     86 rerouted: 84 touched, 2 released, 0 others, 0 clock
    m1/signoff         PASS     SIGNOFF PASS, 29 pass, 5 n/a
    cases-check        PASS     0 of 18 files differ

    SIGN-OFF SUMMARY PASS: 26 rows

Sign-off figures of the revision
================================

::

    slack/setup/func/SS: 0.012584 ns, m_axis_tready to u_stream_out.u_skid_1.gen_group[1].u_gate.u_icg/ENA
    slack/setup/shift/SS: 0.62622 ns
    hold/func/FF: 0.008407 ns
    electrical/slew/func/SS: 0 pins over; worst _51674_/B 0.2865 ns (at most 0.32)
    clocks/slew/func/TT: 44.69 ps (at most 60); 0 of 5975 pins over
    clocks/port_skew/func/SS/core_clk: 0.029396 ns (at most 0.05), mean 0.2761
    clock_skew_ns: 0.064055
    power/total: 60.31 mW on the run test=workload, mode func, corner TT
    ir/drop/VSS: 1.7203 % (at most 3), 12 mV
    frozen: base_layers, pins, pin_order, outline, clock_tree, M8, M9: 0 changes
    routing: 0 of 48275 signal nets open, 0 violations, 0 shorts
    coverage: lines 100 % (332 of 332), branches 98.765 % (160 of 162)
    mutants: 28 of 30 caught, control 18 of 20

Against release 1.2 (run 16): setup +12.6 ps (+13.2), hold +8.4 ps (+8.4),
power 60.31 mW (60.31), mean ``core_clk`` arrival at SS 276.1 ps (276.1),
at TT 211.3 ps (211.2), at FF 175.3 ps (175.3). Against run 18: setup
+11.2, hold +7.2, power 60.32 mW, arrival at SS 286.6 ps.

Hand-off and release checks
===========================

``make handoff-check`` (release 1.2's views, rebuilt here, against release
1.1's): CHECK PASS, as in run 16 (mean ``core_clk`` arrival 276.1 ps at SS
against 1.1's 273.2 ps).

``make handoff-check-m1`` (the revision's views against release 1.2's
reference table): CHECK PASS::

    lef: 0 misses
    SS func: 30 arcs, 0 misses      (TT, FF too; shift 18 arcs a corner, 0 misses)
    SS func: 188 ports, 374 slacks, 0 misses      (and so at TT, FF, and in shift, 189 ports)
    func  SS   largest port difference  -0.77  ok
    die: 168.480 x 112.320 um ok
    pin shapes: 191 in the reference, 191 now, 0 of 191 names differ ok
    strap shapes: 15 in the reference, 15 now, 0 of 2 names differ ok
    mean core_clk arrival at SS: 276.1 ps, release 276.1 ps, +0.0 ps ok
    mean core_clk arrival at TT: 211.3 ps, release 211.2 ps, +0.1 ps ok
    mean core_clk arrival at FF: 175.3 ps, release 175.3 ps, +0.0 ps ok
    clock-tree arcs: 48 tables, 0 over 10 ps or without counterpart ok, largest +0.4 ps (ring_clk max_clock_tree_path cell_rise at SS, early model)
    scan chains (reported, not judged): 16 in the reference, 16 now, 0 differ in length or clock
    port arcs (reported, not judged): 4488 tables, 58 differ by more than 10 ps or have no counterpart
    reference: 0 misses

Run 18 had +10.5 ps at SS, 4 clock-tree tables over 10 ps and 790 port-arc
tables moved. The 58 now are all on the ring ports, whose registers drive
the patch's nets (largest ``ring_in_data[5]`` setup +191.8 ps at SS).
``make handoff-changes-m1`` wrote doc/generated/changes_1_2.rst from these
views.

``signoff run signoff/potoroo_dnr.toml --release``::

    PASS  faults       20 of 20 items passed, 796 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS potoroo_dnr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/potoroo_dnr_m1.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       8 of 8 items passed, 119 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS potoroo_dnr_m1: 31 passed; not applicable: antenna, rebuilt, levels

The eight faults of the revision: ``spare_input_untied``,
``used_spare_list_edited``, ``held_net_rerouted`` (``FAIL held net
rerouted: _00000_``), ``spare_pin_covered`` (``FLW-1007``, an M2 rectangle
over ``spare_g45_buf``), ``eco_clear_without_data`` and the three drop-in
faults, which the drop-in now passes without them.
