=============================================
Run 24: release 1.4, both blocks laid out again
=============================================

Run 24 took the five-tap block and the nine-tap derivative from the RTL to
GDS, in the development tree on a new machine (``build/`` linked to an
empty folder under the cache, flow steps at 8 threads, both flows side by
side), then through ``SIGNOFF_ARGS=--record make signoff``, the hand-off
views and their checks, and ``signoff run --release`` on both
configurations. The RTL is commit 937e9d5's: release 1.2.1's access-error
status and ``ID`` revision behind ``REVISION``, and the core's request
synchronizer no longer cleared by the core reset. Every build input is the
same at the release commit 9bbf329.

Cause and repair
================

The request synchronizer ``u_request_sync`` was cleared by the core reset,
and the working registers load only while the core waits for a start of
frame (``load = waiting & request_sync & ~acknowledge``). After a core
reset ``s_axis_tready`` rises at the edge after the internal reset ends,
and ``waiting`` falls in the cycle after the start pixel is taken. The
synchronizer reached 1 at the very edge that took the start pixel, so
``load`` was never 1 while the core waited, and a pending commit went to
the stripe after. The synchronizer now has no reset. It follows the ring's
request through the core reset, so the commit loads at the first edge after
the internal reset ends, one cycle before the start pixel can be taken. The
edge at which ``s_axis_tready`` rises is unchanged.

The bench's ``commit_reset`` test (run as ``+test=reset +commit_reset`` in
sign-off's bench, since sign-off allows 12 runs) offers stripe B's start
pixel from inside the reset, and checks B against set B in three cases at
five pin phases. ``make commit-reset-check``::

    repaired  taps5      pass commit_reset: 20 stripes B after a core reset, start of frame taken 4 to 4 cycles after the pin rose, ...
    repaired  taps9      pass (the same)
    repaired  taps9_rev0 pass (the same)
    delivered taps5      pass fails as expected: ... commit_reset a: pin low 4 cycles, released 0.15 of a period
                         after an edge: 240 results missing
    delivered taps9      pass fails as expected (the same check)
    delivered taps9_rev0 pass fails as expected (the same check)
    COMMIT-RESET CHECK PASS

On the RTL as it was delivered, each case (``+part=a``, ``b``, ``c``)
failed on its own with the same four checks: no result of B, ``s_axis_tready``
high where B's replica slot must hold it low, ``STATUS`` still pending, and
``STATUS`` 0005 after B. B had run with the reset geometry, 512 x 960.

Flow
====

Elapsed times as the flow logged them, both flows side by side::

    stage               five taps        nine taps
    synthesis           1:13             1:33         46,409 / 57,436 cells
    floorplan           0:43             0:44         54.87% / 53.89% after the scan swap
    global placement    2:21             3:02
    placement repair    1:23             1:36         setup +2.2 / +1.3 ps, hold +8.0 / +10.7 ps (flow SDC)
    clock tree          6:39             7:42         setup +0.2 / +1.3 ps, hold +9.6 / +10.7 ps
    global route        5:04             5:51         0 overflow; setup -66.9 / -56.8 ps before repair,
                                                      +0.2 / +2.6 ps after
    detailed route      17:42            21:47        0 violations

The first ECO stage stopped on both blocks with ``invalid command name
"NULL"``: the slew buffering looked up a net whose name holds brackets
(``u_norm_f0.gen_product[0].gen_level[0].gen_adder[1].d[34]``) with the
database's ``findNet``, which did not find it. ``flow/eco_find.tcl`` now
finds each slow net through the timer, as it finds the pins, and writes the
escaped name into the patch. In a scratch session the patch then buffered
all six nets of the five-tap block. The five-tap block's routed database
read, as sign-off times it::

    5_route_routed.odb: setup WNS 6.0 ps, hold WNS 4.4 ps, 0 slew and 0 capacitance misses, both corners

The 4.4 ps of hold is below the 4 to 6 ps that a flat top level can take
from a block's hold, the reason the derivative's ECO targets were raised
to 10 ps in run 22. Both blocks now have those targets, and their ECO
stages ran again from the routed databases::

    five taps  ECO edits: 6 slew buffers, timing repair
               Resized 3 instances (3 VT); Inserted 11 hold buffers; 18 cells added; 1101 nets routed again
               5_route.odb: setup WNS 7.8 ps, hold WNS 9.8 ps, 0 slew and 0 capacitance misses, both corners
    nine taps  5_route_routed.odb: setup WNS 3.6 ps, hold WNS -4.5 ps, 6 slew and 0 capacitance misses
               ECO edits: 8 slew buffers, timing repair
               Resized 3 instances (3 VT); Inserted 22 hold buffers; 30 cells added; 1577 nets routed again
               5_route.odb: setup WNS 17.8 ps, hold WNS 9.3 ps, 0 slew and 0 capacitance misses, both corners

Setup repair on the five-tap block stopped at 7.8 ps (24 endpoints below
the 10 ps target before it).

The first hand-off check of the five-tap block failed its drop-in part
against release 1.2's views: the mean ``core_clk`` arrival was within
bounds (-9.5, -7.2 and -5.7 ps at SS, TT and FF), but 12 of the 48
clock-tree tables were not::

    clock-tree arcs: 48 tables, 12 over 10 ps or without counterpart MISS, largest -19.2 ps
      (core_clk max_clock_tree_path cell_fall at SS, early model)

The new tree spreads less than release 1.2's (max minus min arc 58 ps at
SS, against 76 ps), so its max arcs read 18.7 to 19.2 ps early at SS while
its min arcs read only 1.1 to 2.7 ps early. The ``core_clk`` pad was swapped
among candidates on the final database in a scratch session, one corner a
session, reading the registers' earliest and latest arrival without
derates (the plan, Clock tree sizes, has the table). ``BUFx2_ASAP7_75t_R``
moved the SS arcs by 9.6 to 11.8 ps, inside both windows, and the ECO
stages ran again with it. The five-tap block's ECO repeated its edits::

    five taps  Resized 3 instances (3 VT); Inserted 11 hold buffers; 18 cells added; 1101 nets routed again
               5_route.odb: setup WNS 7.9 ps, hold WNS 9.8 ps, 0 slew and 0 capacitance misses, both corners

The derivative has no pad; its ECO ran again because the ECO settings'
digest changed, and its final DEF came out byte for byte as before
(sha256 52564136...). The record run, the views and their checks below are
of these databases. The layout pictures were drawn from the final
databases (``scripts/layout_dump.tcl``, ``scripts/layout_image.py``); the
five-tap picture is the same before and after the pad:

.. image:: run24_routed.png
   :alt: Routed five-tap block: SRAM macros dark, registers coloured by unit, spare groups black, logic grey

.. image:: run24_routed_t9.png
   :alt: Routed nine-tap derivative: SRAM macros dark, registers coloured by unit, spare groups black, logic grey

``make signoff``
================

``SIGNOFF_ARGS=--record make signoff`` on the databases with the new pad
(34 minutes, beside ``make -j2 handoff`` and ``make -j2 handoff-t9``)::

    fourstate          PASS     3463 core and 171 ring cycles judged
    scan-shift         PASS     16 passed, 0 failed
    slvt-share         PASS     3.85% of the cells
    clock_6_final      PASS     insertion 318.7, skew 51.1, slew 43.0 ps
    slice_3_place ... slice_6_final     PASS  worst 0.000 um, 0 of 1776 over 1.0 um (5 rows)
    spares_3_place     PASS     576 cells, 67.88 um2, worst 11.58 um
    spares_4_cts ... spares_6_final     PASS  576 cells, 67.88 um2, worst 11.64 um (4 rows)
    floorplan_3_place  PASS     0 items fail, 5976 of 5976 flops chained
    signoff            PASS     SIGNOFF PASS, 29 pass, 5 n/a
    t9/fourstate       PASS     3463 core and 171 ring cycles judged
    t9/scan-shift      PASS     16 passed, 0 failed
    t9/slvt-share      PASS     3.40% of the cells
    t9/clock_6_final   PASS     insertion 308.6, skew 62.7, slew 49.3 ps
    t9/slice_3_place ... t9/slice_6_final     PASS  worst 0.000 um, 0 of 2314 over 1.0 um (5 rows)
    t9/spares_3_place ... t9/spares_6_final   PASS  648 cells, 76.37 um2, worst 12.01 um (5 rows)
    t9/floorplan_3_place PASS   0 items fail, 6762 of 6762 flops chained
    t9/signoff         PASS     SIGNOFF PASS, 29 pass, 5 n/a
    netlist-check      PASS     five-tap netlist equals release 1.4
    commit-reset-check PASS     6 of 6 builds as required
    cases-check        PASS     0 of 18 files differ

    SIGN-OFF SUMMARY PASS: 35 rows

The record run wrote runs/signoff.csv, committed as 9bbf329, the release
commit (eec5e39 holds the record of the first pad's run). Against
release 1.2.1 and 1.3 its bench figure ``stream_from_ns`` moved from
7654.5 to 7854.5 ns: the bench now runs release 1.2.1's ring sequence at
five taps too.

Sign-off figures
================

From ``build/signoff/<configuration>/report.json`` of the record run::

    figure                          five taps            nine taps
    setup slack, func, SS           +7.9 ps              +17.8 ps
      path                          u_config.gen_working[0].bits[30] to u_weight.u_stage13.q[17]
                                                         u_slice_f1.u_stage15 to u_slice_f1.u_stage16
    setup slack, shift, SS          +638.0 ps            +635.5 ps
    hold slack, func, FF            +9.8 ps              +9.9 ps
      path                          u_config.gen_frame_event[1].u_event.request to the scan input of
                                    u_config.gen_frame_event[2].u_event.u_acknowledge_sync.first_stage
                                                         u_pipe_control.gen_stage[21].u_control.q[0]
                                                         to the scan input of spare_g53_flop
    mean core_clk arrival, SS       276.8 ps             263.5 ps
    clock skew; slew at TT          46.6 ps; 43.5 ps     58.1 ps; 50.0 ps
    IR drop                         VSS 1.72%, VDD 1.70% VDD 2.32%, VSS 1.51%
    power on the workload, TT       60.32 mW             66.53 mW
    placed cells; synthesized       49,102; 46,409       60,093; 57,436
    cell area                       6,725.8 um2          8,190.9 um2
    wire length; router violations  230,901 um; 0        299,899 um; 0
    DRC                             0 (22,154 markers in rules that stock blocks break, not judged)
                                                         0 (26,475)
    coverage, lines / branches      100% / 98.8%         100% / 98.7%
    mutants; control                28 of 30; 18 of 20   28 of 30; 18 of 20

The mutant survivors are the draws' known four: normalizer 7 and 28 (nine
taps 6 and 25) and control 105 and 107.

Hand-off views and checks
=========================

``make -j2 handoff`` and ``make -j2 handoff-t9`` ran beside the record
run, each view after its final database; no STA-1651 warning was written.
``make handoff-check``, the five-tap block against release 1.2's views::

    mean core_clk arrival at SS: 276.8 ps, release 276.1 ps, +0.7 ps ok
    mean core_clk arrival at TT: 210.0 ps, release 211.2 ps, -1.2 ps ok
    mean core_clk arrival at FF: 173.4 ps, release 175.3 ps, -1.9 ps ok
    clock-tree arcs: 48 tables, 0 over 10 ps or without counterpart ok, largest -8.4 ps
      (core_clk max_clock_tree_path cell_rise at SS, early model)
    scan chains (reported, not judged): 16 in the reference, 16 now, 1 differ in length or clock
      shown: chain 15 release 336 ring_clk now 337 ring_clk
    port arcs (reported, not judged): 4488 tables, 2495 differ by more than 10 ps or have no counterpart
    CHECK PASS

Worst func budget slack at the models' pins: 8.1 ps setup (``s_axis_tvalid``,
SS) and 16.3 ps hold (``scan_out[1]``, FF); the largest model slack above the
block's is +0.5 ps (``m_axis_tready``, SS). ``make handoff-check-t9``: CHECK
PASS, worst func budget slack 24.1 ps setup (``m_axis_tready``, SS) and
18.3 ps hold (``scan_in``, FF), largest model above the block +0.4 ps, mean
``core_clk`` arrival 263.5, 201.8 and 167.9 ps. doc/generated/ holds the
five-tap block's budget tables and its change list against release 1.2,
from this run.

``signoff run --release``
=========================

From a clone of commit 9bbf329 beside the locked limits, with an empty
``HOME`` and ``build/`` linked to this run's build::

    SIGNOFF PASS potoroo_dnr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      PASS  lock 3 of 3; faults 24 of 24 (625 s); record 19 of 19
    SIGNOFF PASS potoroo_dnr_t9: 30 passed; not applicable: frozen, antenna, rebuilt, levels
      PASS  lock 3 of 3; faults 1 of 1; record 19 of 19

An earlier ``--release`` of ``potoroo_dnr`` at eec5e39, before the pad
change, failed its faults item: the three drop-in faults of the hand-off
check could not be judged, because the check failed without them.

CI
==

``.ci/run`` on a clean clone with an empty ``HOME``: passed at eec5e39 in
1,864 s, beside the hand-off views and the sign-off runs, and at ceb3d40
in 1,015 s, beside a second build of both blocks at lower priority. Its
``make commit-reset-check`` printed COMMIT-RESET CHECK PASS both times.

Second build from a clean clone
===============================

A clean clone of commit 9bbf329, with an empty ``HOME`` and ``build/``
linked to another empty folder under the cache, ran ``make final`` beside
``make final-t9`` at lower priority (55 minutes). Both synthesized
netlists, without their source attributes, and both final DEFs equal this
run's byte for byte::

    base  6_final.def  3045fe63e333189a0431e058a232ddf74e74e3270c8d6bf7005d02f4cdef10d6
    t9    6_final.def  5256413650f3fcb6cd16c3ab172997e84a94cf85a89164ccbfa5dcc331c03174

Not checked
===========

* The router's own check and the deck's M2 to M4 rules were not run over
  the whole die of either final database.
* The case in which the core reset synchronizer takes its third edge is not
  simulated (RTL and gatesim have no delays).
