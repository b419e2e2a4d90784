===============================================
Run 21: the router's own markers on release 1.2
===============================================

The held route's check of metal revision 1 (run 19, run 20) found 83 router
markers between held nets alone in the box of round 1's new wiring, and the
records said that release 1.2 has them too and that sign-off judges none of
them. No run had shown that on release 1.2 itself. Here we ran the router's
check on release 1.2's final database, over that box and over the whole die,
sorted the markers by rule and layer, and held samples of each class against
the GDS and the flow's KLayout deck for ASAP7.

The database is run 20's ``6_final.odb`` of release 1.2 (its DEF equals
run 16's byte for byte), read only.

What ran
========

``scripts/router_markers.tcl`` runs ``drt::check_drc`` on a database (``ODB``)
over a box in um (``BOX``, the whole die when empty) and writes the markers
to ``OUT`` below a header line with the count. ``scripts/router_markers.py``
reads that report and prints the markers by rule and layer. It fails on an
unreadable line, a marker without its box, a count that differs from the
header, and an empty or missing report. ``make router-markers`` runs both::

    make router-markers ODB=build/flow/results/asap7/potoroo_dnr/base/6_final.odb \
        BOX="75.897 46.476 158.301 110.076" OUT=build/markers/box_round1.rpt
    make router-markers ODB=build/flow/results/asap7/potoroo_dnr/base/6_final.odb \
        OUT=build/markers/die.rpt

The box is the extent of the points of round 1's wiring
(``6_0_held_wires_1.txt``), as ``flow/eco_check.tcl`` takes it. Both runs
used 4 threads.

============================== ======== ===============
Step                           Markers  Time
============================== ======== ===============
router's check, round 1's box  83       38 s (41 s wall)
router's check, whole die      171      70 s (73 s wall)
============================== ======== ===============

The classifier was seen to fail on bad input. It was given a report cut after
100 lines, a report cut in the middle of a line, an empty file, a report with
a stray line and a missing file::

    ROUTER MARKERS FAIL: .../bad/die_truncated.rpt: 33 markers read, the header says 171
    ROUTER MARKERS FAIL: .../bad/die_cut_midline.rpt:77: unreadable line: viol
    ROUTER MARKERS FAIL: .../bad/empty.rpt is empty
    ROUTER MARKERS FAIL: .../bad/garbled.rpt:11: unreadable line: GARBAGE line from a crash
    ROUTER MARKERS FAIL: cannot read .../bad/missing.rpt: No such file or directory

Each exited with 1. The Tcl script fails in the same way on a missing
database or a box that is not four numbers. A box with no marker
(``BOX="40 40 42 42"``) gives a report of the header line alone, which the
classifier passes with a total of 0.

Counts
======

The 83 markers in the box are exactly the 83 between held nets in the held
route's report ``6_0_eco_check_1.rpt``, record for record. The two other
markers in that report were on new wiring. Every marker in the box is also
among the 171 on the whole die.

===================== ===== === ======== ==========================
Rule                  Layer Box Die      Die, between two nets
===================== ===== === ======== ==========================
Corner Spacing        M2    2   13       13
Corner Spacing        M3    8   14       14
Corner Spacing        M4    2   3        3
Lef58EolKeepOut       M2    9   12       0
Lef58EolKeepOut       M3    40  81       1
Lef58EolKeepOut       M4    6   12       0
Lef58SpacingEndOfLine M3    1   4        0
Lef58SpacingEndOfLine M4    2   4        0
Metal Spacing         M2    3   4        0
Metal Spacing         M3    9   22       0
Metal Spacing         M4    1   1        0
Min Width             M3    0   1        0
Total                       83  171      31
===================== ===== === ======== ==========================

By layer, the die has 29 markers on M2, 122 on M3 and 20 on M4, and none
above M4. They sit at 65 places (30 in the box), because one place usually
gives a spacing marker and three end-of-line keep-out markers (its box and
two of its edges). 140 markers name one net only. No marker names a supply
net or a macro. Some report lines::

    violation type: Metal Spacing
            srcs: net:_27830_
            bbox = (85.0910, 53.8740) - (85.0990, 53.8920) on Layer M2
    violation type: Min Width
            srcs: net:_20620_
            bbox = (9.2160, 69.8260) - (9.2340, 69.8350) on Layer M3
    violation type: Corner Spacing
            srcs: net:_02628_ net:_02665_
            bbox = (121.7810, 73.8000) - (121.8130, 73.8240) on Layer M4

The markers follow the check's tiles
====================================

Most markers lie within 20 nm of a line halfway between two gcell lines
(132 of 171), many of them on the same few lines (x near 113.72 and
137.66 um, y near 17.96 and 53.87 um). To test this we ran the same check over the
whole die in a scratch session whose gcell grid was moved. The database
file was only read, and the moved grid lived in that session alone.

========================================= ======= =============================
Grid of the check                         Markers Within 100 nm of one of the 171
========================================= ======= =============================
the database's (0.57 um), rebuilt as is   171     171 (the same records)
moved by 0.171 um                         431     0
moved by 1.71 um (3 gcells)               171     0
sign-off's routing item, 17 um tiles      79      0
sign-off's routing item, 21 um tiles      15      0
========================================= ======= =============================

None of the 171 markers comes back when the tiles move. The router's own
rules do not flag these places otherwise. The M2 marker above is an example.
Net ``_27830_`` has a ``VIA12`` and a ``VIA23`` whose M2 enclosures are 8 nm
apart, and its own 54 nm M2 segment (85.068 to 85.122 um) covers the gap. The
check reported the gap as Metal Spacing and as an end-of-line keep-out, as
if the segment were not there. That place lies 9 nm from such a line
(y = 53.865 um).

Comparison with the deck
========================

The deck is the flow's ``asap7.lydrc`` under
``/opt/orfs/flow/platforms/asap7/drc``. Sign-off's drc item ran the same rules
(its ``deck.drc`` differs from the flow's deck only in the XML wrapper, a
closing print and the ``tiles``, ``tile_borders``, ``deep``, ``threads`` and
``verbose`` lines), 258 rules in all. We ran a copy of the flow's deck with ``threads(1)`` on a
3 x 3 um window clipped from ``6_final.gds`` around each sample, three
samples for each class and all 30 corner markers. Deck markers within 30 nm
of the router's box were kept, except those that only the clip makes (latch-up
over the window). We also ran the deck's M2, M3 and M4 rules, copied
unchanged, over the whole die (6 minutes at 4 threads). They gave 28 markers
of ``M4.S.3``, 10 of ``M4.S.4``, 1086 of ``M4.S.5`` and none on M2 or M3.

Each router marker was also measured in the GDS, with the metal of its layer
merged. Every one of the 140 markers on one net lies inside a single piece of
metal. For each of the 30 corner markers, only one of the two corners of the
marker's box is a corner of the merged metal. The two nets there run side by
side at the layer's minimum spacing.

=========================== ===================== ============================== =============================== ============================== =========================
Class                       Sample (um)           Nets                           Measured in the GDS             Deck rule (value)              Deck finds
=========================== ===================== ============================== =============================== ============================== =========================
Metal Spacing M2            85.091 53.874         ``_27830_``                    no gap, metal 18 x 73 nm        M2.S.1 (18 nm)                 nothing
Metal Spacing M2            149.495 53.838        ``net3439``                    no gap, metal 18 x 100 nm       M2.S.1 (18 nm)                 nothing
Metal Spacing M3            137.664 65.405        ``_32802_``                    no gap, metal 18 x 221 nm       M3.S.1 (18 nm)                 nothing
Metal Spacing M3            161.568 48.263        clock leaf net                 no gap, metal 18 x 959 nm       M3.S.1 (18 nm)                 nothing
Metal Spacing M4            112.817 101.712       ``_24655_``                    no gap, metal 24 x 106 nm       M4.S.2 (40 nm)                 nothing
Lef58EolKeepOut M2          3.155 17.964          ``_20082_``                    no line end, metal 275/28 nm    none (M2.S.2 to S.5 closest)   nothing
                                                                                 past both sides
Lef58EolKeepOut M2          101.003 53.838        ``net1867``                    no line end, 64/28 nm past      none                           nothing
Lef58EolKeepOut M3          9.234 69.827          ``_20605_``, ``_20620_``       18 nm gap, 1 nm run             M3.S.1 (18 nm), M3.S.6 (20 nm) nothing
Lef58EolKeepOut M3          113.688 91.021        clock net                      inside 18 x 64 nm wire          none                           nothing
Lef58EolKeepOut M4          105.113 73.824        ``net2690``                    no line end, 40/40 nm past      M4.S.3 (40 nm tip to tip)      nothing
Lef58EolKeepOut M4          116.453 37.872        ``_01577_``                    no line end, 2336/40 nm past    M4.S.3 (40 nm tip to tip)      nothing
Lef58SpacingEndOfLine M3    17.964 41.747         ``_19401_``                    no line end, 28/149 nm past     none                           nothing
Lef58SpacingEndOfLine M3    161.568 18.029        ``net2049``                    no line end, 34/28 nm past      none                           nothing
Lef58SpacingEndOfLine M4    134.381 5.952         ``net2465``                    no line end, 40/40 nm past      M4.S.3 (40 nm tip to tip)      nothing
Min Width M3                9.216 69.826          ``_20620_``                    9 nm patch inside 18 x 46 nm    M3.W.1 (18 nm)                 nothing
Corner Spacing M2           21.443 89.766         ``_16683_``, ``_16689_``       18 nm, 136 nm run, one corner   M2.S.6 (20 nm corner)          nothing
Corner Spacing M2           106.727 53.856        ``net1963``, ``net1965``       18 nm, 1031 nm run              M2.S.6 (20 nm corner)          nothing
Corner Spacing M3           117.702 105.629       ``_00546_``, ``_23665_``       18 nm, 1 nm run                 M3.S.6 (20 nm corner)          nothing
Corner Spacing M3           161.586 27.329        ``_15462_``, ``net2414``       18 nm, 257 nm run               M3.S.6 (20 nm corner)          nothing
Corner Spacing M4           121.781 73.800        ``_02628_``, ``_02665_``       24 nm, 1 nm run                 M4.S.5 (44 nm run)             M4.S.5
Corner Spacing M4           142.661 73.800        ``_02628_``, clock net         24 nm, 1 nm run                 M4.S.5 (44 nm run)             M4.S.5
Corner Spacing M4           163.793 73.800        ``net2089``, ``_29072_``       24 nm, 2876 nm run              none (no M4 corner rule)       nothing
=========================== ===================== ============================== =============================== ============================== =========================

Over the whole die, the deck's M2 to M4 rules put a marker within 30 nm of 2
of the 171 router markers. Both are ``M4.S.5`` markers at the M4 corner
markers of the table.

Verdicts by class:

* Metal Spacing, end-of-line keep-out, end-of-line spacing and minimum width
  on M2, M3 and M4 (140 markers, plus the one keep-out between two nets)
  flag shapes that the GDS does not have. The gap, line end or narrow piece
  is inside continuous metal of one net. No deck rule fires there. The
  end-of-line rules are the router's technology LEF rules
  (``LEF58_SPACING ENDOFLINE``, ``LEF58_EOLKEEPOUT``), which the deck does not
  have on M2 and M3.
* Corner spacing on M2 and M3 (27 markers) flags a corner that the merged
  metal does not have. The nets run at 18 nm with a parallel run of 1 nm or
  more. The deck's ``M2.S.6`` and ``M3.S.6`` (20 nm corner to corner) find
  nothing, and ``M2.S.1`` and ``M3.S.1`` (18 nm) are met exactly.
* Corner spacing on M4 (3 markers) is of the same kind as far as the router
  is concerned. The router's LEF has no minimum parallel run on M4, but the
  deck does.
  At two of the three places the wire ends on adjacent tracks overlap by
  1 nm at 24 nm spacing, and the deck's ``M4.S.5`` (parallel run at least
  44 nm on adjacent tracks) flags them. These are real markers of that deck
  rule, of which the die has 1086.

No class is a real spacing error in the router's own rules, and none
reaches the deck's M2 or M3 rules.

Why sign-off does not count them
================================

* The routing item runs the router's check afresh, twice, with tiles of 17
  and 21 um (its ``tile17`` and ``tile21`` reports hold 79 and 15 markers, none
  at the same place), and leaves out the markers at tile edges, as
  ``signoff help layout decks`` (routing) says. It reported ``0 violations``.
  The 171 markers here are of that kind. None of them is in either of its
  reports.
* The drc item ran the deck on 41 of the die's 204 windows. About a third of
  the router markers (57 of 171, with each window's box taken from the extent
  of its vias) lie in those windows, and its report has no M2, M3 or M4
  marker within 50 nm of any of them.
* ``M4.S.5``, the one deck rule that meets a router marker, is among the 15
  rules that stock blocks break too, which sign-off lists and does not judge
  (``drc_stock_markers`` 22,202, of them 326 ``M4.S.5`` in its windows).
  Neither M4 place was in a window.

So the markers between held nets in the held route's check are the check's
own tile markers on release 1.2's wiring, and the revision's flow is right to
count them and go on.

Not done
========

* The whole deck over the whole die was stopped by hand after 41 minutes,
  at 14 GB. Only its M2, M3 and M4 rules ran over the die. The full deck ran
  on the 3 x 3 um windows only.
* We did not trace which tile of the router's check drops the segment at
  each place. The moved grid shows that the markers follow the tiles.
* The windows of sign-off's drc item are taken from the extent of the vias
  in its window GDS files, so the 57 is approximate.
* The measurements of the GDS and the deck windows were made with scratch
  scripts that are not in the repository; only ``make router-markers`` is.
