===============================================
Run 19: metal revision 1, the held route
===============================================

The development runs of the held route of metal revision 1 (release
1.2.1): the touched nets routed with every other wire of release 1.2 held.
They ran in the working build (commits 9e8c6ac to 1fb3dfd) and, for the
attempts at commits 9e8c6ac to 7340dda, in the release run's clean
checkout (run 20), which then made the revision at 1fb3dfd. Flow steps ran
at 8 threads.

The assignment of spares is run 18's: the same 51 gates, two ``BUFx4`` and
``spare_g46_flop`` (eco/used_spares.tsv did not change), 84 touched nets
(53 new, 31 with changed pins).

The method
==========

``signoff help closing`` (ECOs) gives it: in a scratch session that reads
the DEF, make each held net special with its shapes as special wires, route
the changed nets, and splice their wiring into the patched database.

#. ``flow/metal_eco.tcl`` rewires the spares as before and writes
   ``6_0_rewired.odb`` (for the checks of function), then removes the wires
   of the touched nets only and writes ``6_0_patched.odb`` and its DEF.
#. ``flow/eco_held_route.tcl`` (scratch session from the DEF) copies every
   other net's wiring, shape by shape, into special wires and marks the net
   special; runs the router's pin-access step and screens the used spares
   (below); routes the listed nets from a global route of those alone; and
   writes their wiring opcode by opcode.
#. ``flow/eco_splice.tcl`` writes that wiring into the patched database
   through the wire encoder, adds corner patches (below), and writes
   ``6_1_fill.odb``; ``flow/eco_check.tcl`` judges it with the router's own
   check with every net regular. The flow finishes from ``6_1_fill.odb`` as
   before (fill, reports, GDS).

Found on the way:

* The path iterator of a wire leaves out its rectangles (patches), and the
  decoder's rectangle has no Tcl binding. The first scratch session held
  794,002 shapes; with the 76,449 patches read from the wire's data it
  holds 870,451 (``flow/eco_wires.tcl``).
* Creating special boxes while a path iterator was open corrupted memory
  (``corrupted size vs. prev_size`` after eight nets); shapes are now read
  first and written after.
* The scratch session held 48,191 nets, 1,498 of them clock nets, and
  routed the 84 touched nets in about a minute, 0 router markers after six
  iterations (the whole session about three minutes).

Pin access screen
=================

The first screen took only the access point that the router's pin-access
step prefers for each pin, with a margin of 20 nm: it called 25, then (at
the layer's 18 nm spacing) 10 used spares unreachable, and the router then
reached all of them. The screen now takes every place where an M1-M2 via
could land on a pin (the M2 tracks across each of its M1 shapes), and a
pin is reachable when one place is clear of held shapes of other nets by
the layer's spacing. On the assignment that was routed, all 54 used spares
are reachable (report ``6_0_eco_screen_1.tsv`` of the rewiring stage, one
line a spare; the fewest clear places are on pin B of ``spare_g30_nand0``
and ``spare_g30_nand1``, 1 of 3 each). The nine spares of
eco/spares_excluded.tsv screen reachable too. Each round of the route
screens its own nets again into ``6_0_eco_screen.tsv``, which the last
round overwrites.

With the nine free (commit 9e8c6ac, first assignment), the patch took 52
gates and one buffer (81 touched nets). The held route still had five
router markers after 20 iterations, when it was stopped. Two were M2 shorts
against held wires at the places of run 17: ``m1_n69`` (from
``spare_g38_nor0``) with ``_29111_`` at (156.13 65.29) inside
``spare_g31_nor0``, and ``m1_n46`` at pin B of ``spare_g47_nand1`` with
``_40322_`` at (155.83 101.20). So the nine stay out, and the screen is a
necessary check, not a sufficient one: the route judges the rest.

A planted fault (``spare_pin_covered``: an M2 rectangle over a used spare)
makes the screen fail (``FLW-1007``).

Checks of function before the route
===================================

On the assignment that was routed, ``-D stage=6_0_rewired`` with an
``--out`` of their own, in the working build and again in the release
run's checkout (commit 1fb3dfd):

=========== ======================== ========================
Check       Working build            Release checkout
=========== ======================== ========================
structure   6 of 6 items, 32 s       6 of 6 items, 28 s
crossings   9 of 9 items, 74 s       9 of 9 items, 58 s
equiv       6 of 6 items, 80 s       6 of 6 items, 61 s
frozen      7 of 7 items, 92 s       7 of 7 items, 73 s
rtl         6 of 6 items, 108 s      6 of 6 items, 93 s
gatesim     24 of 24 items, 320 s    24 of 24 items
=========== ======================== ========================

The first held route and sign-off
=================================

The first held route (commit 9e8c6ac) changed the wiring of the 84 touched
nets and of no other net (``6_eco_nets.rpt``: 0 others, 0 clock nets).
Sign-off on it (``--out build/signoff_m1_19``) ended SIGNOFF FAIL: 28
checks passed, and with them the figures of release 1.2::

    slack/setup/func/SS: 0.012582 ns   (release 1.2: 0.0132; run 18: 0.0112)
    hold/func/FF: 0.008407 ns          (release 1.2: 0.0084; run 18: 0.0072)
    power/total: 60.314 mW             (release 1.2: 60.31; run 18: 60.32)
    port_skew/func/SS/core_clk: mean 0.2761 ns (release 1.2: 0.2761; run 18: 0.2866)
    port_skew/func/TT/core_clk: mean 0.2113 ns (release 1.2: 0.2112; run 18: 0.2189)
    port_skew/func/FF/core_clk: mean 0.1753 ns (release 1.2: 0.1753; run 18: 0.1815)
    slew/func/TT (clocks): 44.69 ps    (release 1.2: 44.7; run 18: 46.7)

It failed on ``routing`` and ``drc``::

    fail rules/Corner_Spacing/M2: 10 ... _01011_ and m1_buffer_reg_address_qn_7_out at 137.945 101.187 um ...
    fail rules/Corner_Spacing/M3: 11 ... _00020_ and net1649 at 135.963 100.500 um ...
    fail rule/M2.S.6: 4 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
    fail rule/M3.S.6: 5 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

and on ``faults``, whose pending row for the drop-in faults no longer had
anything failing under it.

Cause: the router does not judge corner spacing between its wires and
special wires. The router's own check (``drt::check_drc``) on the spliced
database, with every net regular, found 22 markers on touched nets over the
box of their wiring, all corner spacing: new wire ends 3 to 8 nm from a
held wire end on the next track, 18 nm away (corners 18.2 to 19.7 nm apart
against 20 nm). The same check found 83 markers between held nets alone,
which release 1.2 has too.

Attempts at the corner markers
==============================

#. Routing blockages on the markers' boxes for a second round (commit
   227335a): the router stopped after 64 iterations with 5 markers, three
   of them against the blockages at the new nets' own pin access, one a
   short with a held net. Stopped.
#. 3 nm squares just outside each held corner as blockages (working build,
   by hand): the router stayed at 4 to 11 markers for 40 iterations.
   Stopped.
#. Releasing the held net of each marker and routing every new net again
   (commit 9c7d01c): 22, then 17 markers. Stopped.
#. Routing again only the nets of the markers, with the held nets that
   they meet released (commit 7340dda): 22, then 15 markers, each round's
   new wires meeting other held corners. Stopped.
#. Corner patches (commit 1fb3dfd): where a corner of a marker's box is a
   corner of a new net's shape, that shape is extended 1 nm past the held
   corner, as a patch on the new net's wire, so that the two wires run side
   by side at the layer's minimum spacing. In the working build this
   patched 20 of the 22 markers and left 2 (the check keeps the design that
   it read first, so the splice makes one pass and the check runs in a
   session of its own). This is the method of the revision (run 20).

A planted fault (``held_net_rerouted``: one held net's first point moved
36 nm) makes the net comparison fail (``FAIL held net rerouted``).
