==========================================
Run 23: release 1.3, clean checkout
==========================================

The release run of release 1.3, the nine-tap derivative, from a clean clone
of the repository at commit e3e1a51, in a folder beside the locked limits,
with an empty ``HOME`` and ``build/`` linked to an empty folder under the
cache. Flow steps ran at 8 threads, views at 4. The commit holds the locked
limits with the derivative's outline goal (``die_area_um2`` from 21,946 to
21,947 um2; the configuration's own copy of it is gone) and
``make def-check`` with the digests of release 1.2's and 1.2.1's final
DEFs (flow/def_releases.sha256, written by ``make def-digest`` from run
20's build).

#. ``make final`` (release 1.2, 59 minutes) beside ``make final-t9`` (the
   derivative, 72 minutes), then ``make final-m1`` (release 1.2.1, 14
   minutes).
#. ``SIGNOFF_ARGS=--record make signoff`` as one whole run (52 minutes),
   with ``make -j2 handoff``, ``handoff-m1`` and ``handoff-t9`` beside it,
   one after another, and each view's check after its build.
#. ``signoff run signoff/<configuration>.toml --release`` on each
   configuration, each with its own ``--out``.

``runs/signoff.csv`` as the record run wrote it is byte for byte the
committed file: no figure of the three configurations moved. Release 1.3
is commit e3e1a51.

Final databases
===============

=============== ============================================================
Variant         Final DEF (sha256, first 16 digits)
=============== ============================================================
base (1.2)      d6c07b2596b66a3e, equal to its committed digest (run 16, 20)
m1 (1.2.1)      6172ac17d1527257, equal to its committed digest (run 20)
t9 (1.3)        a36292b87de7057a, byte for byte run 22's final DEF
=============== ============================================================

The derivative's stages, as the flow logged them (elapsed time, beside
release 1.2's flow on the same machine)::

    synthesis         1:31    57,483 cells
    floorplan         0:48
    global placement  3:01
    clock tree        9:03
    global route      6:29
    detailed route    21:54   peak 10.4 GB
    ECO find          5_route_routed.odb: setup WNS 0.2 ps, hold WNS 2.7 ps,
                      0 slew and 0 capacitance misses, both corners
    ECO               22 hold buffers, 27 cells added, 6 resized,
                      1533 nets routed again
    final report      3:33

Because the final DEF equals run 22's, every sign-off figure of the
derivative equals run 22's, and so does its layout picture, redrawn from
this run's final database (``scripts/layout_dump.tcl``,
``scripts/layout_image.py``; the PNG equals run22_routed_t9.png byte for
byte):

.. image:: run23_routed_t9.png
   :alt: Routed nine-tap derivative: SRAM macros dark, registers coloured by unit, spare groups black, logic grey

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
    m1/signoff         PASS     SIGNOFF PASS, 30 pass, 4 n/a
    t9/fourstate       PASS     3463 core and 171 ring cycles judged
    t9/scan-shift      PASS     16 passed, 0 failed
    t9/slvt-share      PASS     3.60% of the cells
    t9/clock_6_final   PASS     insertion 304.8, skew 61.4, slew 51.8 ps
    t9/slice_3_place ... t9/slice_6_final     PASS  worst 0.000 um, 0 of 2314 over 1.0 um (5 rows)
    t9/spares_3_place  PASS     648 cells, 76.37 um2, worst 11.98 um
    t9/spares_4_cts ... t9/spares_6_final     PASS  648 cells, 76.37 um2, worst 12.01 um (4 rows)
    t9/floorplan_3_place PASS   0 items fail, 6762 of 6762 flops chained
    t9/signoff         PASS     SIGNOFF PASS, 28 pass, 6 n/a
    netlist-check      PASS     five-tap netlist equals release 1.2
    def-check          PASS     2 of 2 release final DEFs equal
    cases-check        PASS     0 of 18 files differ

    SIGN-OFF SUMMARY PASS: 44 rows

The revision's sign-off run now plants ``release12_def_changed`` in every
run (one coordinate of release 1.2's final DEF moved)::

    PASS  faults       1 of 1 items passed, 2 s
      release12_def_changed: the command exited with 2 and printed
      'release 1.2 final DEF differs'

Sign-off figures of the derivative
==================================

From ``build/signoff/potoroo_dnr_t9/report.json`` of the record run, all
equal to run 22's::

    setup slack, func:   +11.3 ps SS, +197.3 ps TT, +288.9 ps FF
    setup slack, shift:  +644.6 ps SS
    hold slack:          +29.2 ps SS, +18.6 ps TT, +10.3 ps FF
    clock skew 57.8 ps; clock-pin slew 52.5 ps at TT; core_clk port skew
      34.5 ps (func, SS; at most 50)
    IR drop VDD 2.34% (16.4 mV), VSS 1.53% (10.7 mV)
    mean core_clk arrival 261.9, 200.0, 165.8 ps (SS, TT, FF);
      ring_clk 171.6, 126.1, 101.4 ps
    die 181.44 x 120.96 um (21,946.98 um2), goal 21,946 to 21,947: pass
    placed cells 60,397; synthesized 57,483; cell area 8,216.2 um2
    wire length 302,135 um; router violations 0; DRC 0 (26,187 markers in
      rules that stock blocks break, not judged)
    power 66.50 mW on the workload at TT
    lines 99.7%, branches 98.1%; mutants 28 of 30, control 18 of 20

``make breakdown SIGNOFF_DIR=build/signoff/potoroo_dnr_t9`` on that run:
combinational logic 12.99 mW, clock network 31.12 mW with the flop and
macro clock pins, flip-flops without clock pins 3.71 mW, macros with their
clock pins and fixed power 33.09 mW.

The deck's M2 to M4 rules
=========================

The deck's M2, M3 and M4 rules, copied unchanged from the flow's ASAP7
deck into a scratch file outside the repository (run 21's copy), ran over
the whole die of this run's final GDS (12 minutes at 4 threads, beside the
sign-off run). They found 1,662 ``M4.S.5``, 35 ``M4.S.3`` and 23
``M4.S.4`` markers, and none on M2 or M3. The first routed database of
run 22 had 1,686, 35 and 21; release 1.2's final one 1,086, 28 and 10. All
three rules are among those that sign-off lists as broken by stock blocks
and does not judge.

Hand-off and release checks
===========================

The views were built beside the record run, one configuration after
another with ``make -j2`` (release 1.2's 59 minutes, 1.2.1's 51, the
derivative's 52, the first two slowed by the sign-off runs beside them), and each
check ran after its views. The derivative's Liberty, LEF, SDC and Verilog
views are byte for byte those of run 22; its pin table differs from
doc/generated/pin_table_t9.rst only in the committed copy's heading. No
view's log holds an STA-1651 warning.

``make handoff-check`` (release 1.2's views against release 1.1's): CHECK
PASS, as in runs 16 and 20 (mean ``core_clk`` arrival 276.1 ps at SS
against 1.1's 273.2 ps, +2.9 ps; largest clock-tree arc difference -8.5 ps).

``make handoff-check-m1`` (release 1.2.1's views against release 1.2's
reference table): CHECK PASS, as in run 20::

    lef: 0 misses
    func  SS   largest port difference  -0.77  ok
    die: 168.480 x 112.320 um ok
    pin shapes: 191 in the reference, 191 now, 0 of 191 names differ ok
    mean core_clk arrival at SS: 276.1 ps, release 276.1 ps, +0.0 ps ok
    clock-tree arcs: 48 tables, 0 over 10 ps or without counterpart ok, largest +0.4 ps
    port arcs (reported, not judged): 4488 tables, 58 differ by more than 10 ps or have no counterpart
    reference: 0 misses

``make handoff-check-t9`` (no drop-in reference): CHECK PASS::

    lef: 0 misses
    SS func: 30 arcs, 0 misses      (TT, FF too; shift 18 arcs a corner, 0 misses)
    func  SS   worst setup  11.28  11.28  0.00  ok      worst hold  29.19  29.19  0.00  ok
    func  FF   worst setup 288.94 288.81 -0.13  ok      worst hold  10.25  10.25  0.00  ok
    func  SS/TT/FF  largest port difference  -0.25 / -0.46 / 0.22  ok
    SS func: 188 ports, 374 slacks, 0 misses      (and so at TT, FF, and in shift, 189 ports)
    SS   func  m_axis_tready  core_clk  1 setup  30.0  ... +0.3 (model over block)
    FF   func  scan_out       core_clk 14 hold   14.2
    CHECK PASS

``signoff run signoff/potoroo_dnr.toml --release``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  faults       21 of 21 items passed, 1009 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS potoroo_dnr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

``signoff run signoff/potoroo_dnr_m1.toml --release``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  faults       9 of 9 items passed, 169 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS potoroo_dnr_m1: 31 passed; not applicable: antenna, rebuilt, levels

``signoff run signoff/potoroo_dnr_t9.toml --release`` (started once the
record run had ended, before the derivative's views, which its
configuration does not read)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS potoroo_dnr_t9: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its mutant draw numbers the two normalizer survivors 6 and 25; they are
the five-tap draw's 7 and 28 (the same lines, bits and instance), which
``make units-mutants`` shows equivalent over inputs that cover the
nine-tap totals.

Not done
========

* ``potoroo_dnr_t9`` lists no faults of its own, so its release run plants
  none; its own checks are shared with the five-tap block, whose faults
  exercise them.
* The deck's M2 to M4 counts come from a scratch copy of the deck outside
  the repository; no make target repeats them.
* CI on a clean clone at commit e3e1a51 with an empty ``HOME`` passed in
  1,706 s, run beside the release run's hand-off builds and sign-off
  runs.
