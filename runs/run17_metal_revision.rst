=====================================================
Run 17: metal revision 1, rewiring and route attempts
=====================================================

The development runs of metal revision 1 (release 1.2.1), on release 1.2's
final database: in the working build (the release run's database, copied)
and, for the last attempt, in the release run's clean checkout.
The patch maps onto 51 spare gates (21 ``NAND2x1``, 16 ``NOR2x1``, 13
``INVx1``, 1 ``AOI22x1``) and the ``ring_clk`` spare flip-flop
``spare_g46_flop``, the one nearest to the ring node's registers.

Checks of function before any route
===================================

Sign-off's checks of function ran on the rewired database, before its
route, with ``-D stage=6_0_rewired`` and an ``--out`` of their own, for the first
two assignments below and for the final one with the slew buffers (run
18's). The assignment with nine spares left out and no buffers, routed at
commit f01ae4a, was not checked before its route. All that ran passed:

=========== ======================== ========================
Check       First assignment         Assignment with 7 spares
                                     left out
=========== ======================== ========================
structure   6 of 6 items, 40 s       6 of 6 items, 42 s
equiv       6 of 6 items, 82 s       6 of 6 items, 99 s
crossings   9 of 9 items, 84 s       9 of 9 items, 94 s
frozen      7 of 7 items, 105 s      7 of 7 items, 110 s
rtl         6 of 6 items, 133 s      6 of 6 items, 134 s
gatesim     24 of 24 items, 392 s    24 of 24 items, 469 s
=========== ======================== ========================

equiv compares with the patched RTL's synthesis (``files.synth`` of
``signoff/potoroo_dnr_m1.toml``), and gatesim ran the patched bench before
its idle-data case was added. The patched bench's access test also passed
on the patched RTL's synthesized netlist (``make eco-sim-netlist``).

Placement estimates of the new paths, before the route, in the first
assignment: hold slack +57.8 ps (``ring_out_data[5]``), +65.3 ps
(``ring_out_data[4]``) and +77.3 ps (``spare_g46_flop/D``) at the fast
corner, so no hold buffer was needed.

Route attempts
==============

#. Only the 80 nets whose pins changed lost their wires. The router's first
   iterations went from 261 markers to 16, and then it stopped on a pin of
   an untouched net beside ``spare_g38_aoi22``::

       [ERROR DRT-1231] Pin u_slice_f0.u_stage16.gen_group\[1\].group_q\[32\]$_DFF_P_/D does not have access point

#. Stripping only the net named by each DRT-1231, and then the nets of the
   markers that were left, took five rounds to no end: two more pins
   without access (``u_window_f0.gen_left_middle.u_left.q[8]``,
   ``u_config.gen_unwrap[1].entries[13]``), and 28, then 38 markers. The
   same M2 shorts stood at the same places in every round, each over a used
   ``NAND2x1`` or ``NOR2x1`` spare, between the spare's new net and a net
   that crosses the group::

       Short  net:_04058_ net:m1_n54  (115.3390, 101.0160) - (115.4030, 101.0340) on Layer M2

#. With every signal net but the clock nets stripped and routed again from
   its global route, 14 markers were left at exactly the same coordinates,
   over 7 used spares (``spare_g30_nor0``, ``g30_nor1``, ``g38_nor0``,
   ``g45_nand0``, ``g45_nand1``, ``g45_nor1``, ``g47_nor0``). The shorts
   follow the spare, not the route.
#. With those 7 spares left out, the first route again stopped on the same
   DRT-1231 pin, and after all signal nets were routed again, 9 markers were
   left: two shorts over ``spare_g31_nor0`` and ``spare_g47_nand1``, and
   "Recheck" markers on the tie nets of groups 38 and 47.

A trial beside attempt 2 also stripped every signal net of a cell within
1 um of a used spare (1,689 nets); it stopped on DRT-1231 at
``u_window_f0.gen_left_middle.u_left.q[8]``, 1.08 um from
``spare_g38_aoi22``, and was not carried further.

The flow then left out the 9 spares found so far (eco/spares_excluded.tsv,
each with its reason), and gave the gate of any used spare still under a
marker to the nearest free spare of its master.

#. At commit f01ae4a, in the clean checkout of the release run, every
   signal net but the clock nets was stripped from the start
   (``ECO_ROUTE_ALL``), since the route of the touched nets alone had always
   stopped on the same DRT-1231. One round ended with 0 markers and no spare
   swapped. The finish, the layout, slice and spare checks passed, and 34,462
   nets had new wiring (82 touched, 3 clock nets among the others).

That database failed sign-off's electrical check (a run of the other
checks, ``--out build/signoff_m1_early``)::

    fail slew/func/SS: 15 pins over; worst spare_g39_nor1/A 0.3751 ns (at most 0.32), spare_g47_nor1/B 0.3748 ns (at most 0.32)

All 15 pins are on ``expect_data``'s QN net (``_00329_``): the register
drives its 12 old loads and three spare inputs up to 54 um away. Slack,
clocks, equiv, rtl, frozen, lvs and the rest that ran passed; the own clock
report gave insertion 340.5 ps and skew 72.4 ps (release 1.2: 327.0 and
69.5). The flow now estimates every patch net's slew after the rewiring,
and a net above 288 ps (90% of the limit) hands its patch loads to a free
spare ``BUFx4`` next to its driver: ``_00329_`` (414 ps estimated) and
``_00016_`` (288 ps), which leaves 244 ps as the worst estimate. The
rewired database with the two buffers passed structure, crossings, equiv,
frozen, rtl and gatesim (24 of 24) before its route. Run 18 made the
revision with this flow.

Not done here: the cause of the shorts at those spares' pins was not found.
They stand at the bottom and top M2 tracks of the cell, over its output
and input pins, where a net that crosses the group keeps the same track.
