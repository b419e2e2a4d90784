===============================
potoroo-dnr integration notes
===============================

``potoroo_dnr`` is one flat ASAP7 block, signed off for a ``core_clk`` of
1.0 GHz at SS (0.63 V, 100 C). These notes give what the owner of the chip
top level needs to place, power, clock, time and test it. The function, the
ports and the registers are in the specification and in the interface
document. Figures below come from the run named in each table; the views
are built by ``make handoff`` (see Hand-off views).

Outline and placement
=====================

=================== =========================================================
Item                Value
=================== =========================================================
Die                 168.48 x 112.32 um (18,923.7 um2), 3:2, fixed since
                    RTL freeze
Core                (2.16, 2.16) to (166.32, 110.16) um
Orientation         R0 as delivered; the pins are placed for the neighbours
                    below, so a turned block needs its pins moved
Routing inside      signals on M1 to M7, supply mesh on M8 and M9
Blockage            the LEF obstructs M1 to M8 over the whole die; only M9 is
                    open, where the block's supply straps are its pins
Keep-out            none beyond the die edge. Top-level routes may cross the
                    block on M9 only between its supply straps
=================== =========================================================

The stream input is on the west edge, facing the phasor stage, and the
stream output on the east edge, facing the unwrap stage. The ring, both
resets and ``ring_clk`` are on the north edge. ``core_clk`` is on the south
edge, 6 um from the south-east corner, where the cluster's clock spine ends,
and the scan ports are on the south edge west of it.

The floorplan script places the pins; the pin map below gives them by edge.

.. The pin map and the budget tables are generated, not written: make handoff
   writes them (scripts/pin_table.tcl, flow/handoff/budget_table.tcl) into
   build/handoff/, and doc/generated/ holds the copies from the release run.

.. include:: generated/pin_table.rst

Supply
======

The block has no supply ring. Its M9 straps are its VDD and VSS pins, and the
parent's grid must join each of them. The drop analysis at sign-off fed
every strap at three points, 1.6 um squares at its two ends and its middle:

=============== =============================================================
Item            Value
=============== =============================================================
M9 straps       1.6 um wide, vertical, from y = 2.15 to 110.17 um; one VDD
                and one VSS strap every 21.6 um
VSS strap x     6.16 + 21.6 k um (k = 0 to 7), centres
VDD strap x     16.96 + 21.6 k um (k = 0 to 6), centres
Supply points   (x, 3.00), (x, 56.16) and (x, 109.30) um on every strap
Block's drop    VSS 1.72% (12.0 mV), VDD 1.70% (11.9 mV) of 0.7 V, static,
                on the workload, from those points (run 24)
=============== =============================================================

Below M9 the block carries its own mesh (M8 every 10.8 um, M7 every 10.8 um,
M5 and M6 every 5.4 um, rails on M1 and M2) and a grid of its own over each
SRAM. The parent's drop to the supply points comes on top of the block's
figure.

Clocks
======

=============== ============ ===================================================
Clock           Period       Notes
=============== ============ ===================================================
``core_clk``    1.0 ns       pipeline; balance the parent's registers that talk
                             to the block against the mean arrival below
``ring_clk``    20 ns        ring node and configuration registers, asynchronous
                             to ``core_clk``
both, shift     10 ns        scan shift, ``scan_en`` high
=============== ============ ===================================================

The mean clock arrival at the block's registers, from the clock port, is
given for each corner with the port budgets below (``make handoff``
measures it on the extracted layout with the sign-off SDC): 276.8 ps for
``core_clk`` at SS, 210.0 ps at TT and 173.4 ps at FF (releases 1.2 and
1.2.1: 276.1, 211.2 and 175.3 ps). The registers on port paths lie within 17 ps
of that mean at SS (sign-off allows 50 ps), and the clock-pin slew is at
most 44 ps at TT (run 24).

Port budgets
============

Every port budget counts from the mean clock arrival at the block's
registers, so the parent's tree must be balanced to that arrival, not to
the clock pin. In ``func`` mode:

=============================================== ======== ============ =========
Ports                                           Clock    Outside, max Min
=============================================== ======== ============ =========
``s_axis_tvalid``, ``s_axis_tdata``,            core_clk 400 ps       0
``s_axis_tuser``, ``s_axis_tlast``,
``m_axis_tready`` (inputs)
``s_axis_tready``, ``m_axis_*`` (outputs)       core_clk 500 ps       0
``ring_in_*`` (inputs)                          ring_clk 10 ns        0
``ring_out_*`` (outputs)                        ring_clk 10 ns        0
``core_rst_n``, ``ring_rst_n``                  async    see below    none
=============================================== ======== ============ =========

Each reset is bounded to one ``core_clk`` period from its pin to the first
stage of its synchronizer.

The budgets assume a ``BUFx2_ASAP7_75t_R`` driving every input, and a load
of 5 fF on every output (10 fF on ``m_axis_*`` and ``ring_out_*``). Every
switching port meets one buffer inside the block.

.. include:: generated/budgets.rst

Nine-tap derivative
===================

The nine-tap derivative (releases 1.3 and 1.4) is a second block built from
the same RTL at ``TAPS = 9``. It is also cell ``potoroo_dnr``, with the same
ports, clocks, modes, budgets and chain table, so a chip library holds one
of the two, and software tells them apart by ``ID`` (0xD509 for the
derivative, 0xD505 or 0xD515 for the five-tap block). The access-error bit
is not in the derivative's ``STATUS``. Its views come from ``make
handoff-t9`` and are judged by ``make handoff-check-t9``, which has no
drop-in reference. The figures below are release 1.4's, from run 24.

=================== =========================================================
Item                Value
=================== =========================================================
Die                 181.44 x 120.96 um (21,947.0 um2), 3:2
Core                (2.16, 2.16) to (179.28, 118.80) um
Pins                the five-tap block's sides and order, spread over the
                    longer edges by the same fractions (pin map below);
                    ``core_clk`` at x = 175.44 um on the south edge
M9 straps           from y = 2.15 to 118.81 um; VSS at 6.16 + 21.6 k um
                    (k = 0 to 8), VDD at 16.96 + 21.6 k um (k = 0 to 7)
Supply points       (x, 3.00), (x, 60.48) and (x, 117.94) um on every strap
Block's drop        VDD 2.32% (16.3 mV), VSS 1.51% (10.6 mV) of 0.7 V
Power               66.53 mW on the workload at TT (five taps: 60.32 mW),
                    of which 33.09 mW in the macros
Mean arrival        ``core_clk`` 263.5, 201.8 and 167.9 ps at SS, TT and FF;
                    ``ring_clk`` 165.7, 121.8 and 97.9 ps
Scan chains         0 to 13 on ``core_clk``, 431 or 432 flip-flops each;
                    14 and 15 on ``ring_clk``, 359 and 360
=================== =========================================================

The derivative's mean ``core_clk`` arrival at SS is 13.3 ps earlier than
the five-tap block's (276.8 ps), because it has no pad between the port and
its tree. A top level built for one block must balance its ``core_clk`` again
for the other, and time the port paths with the other's Liberty models.

.. The derivative's pin map is a copy of build/handoff_t9/doc/pin_table.rst
   from run 24, written by scripts/pin_table.tcl in make handoff-t9.

.. include:: generated/pin_table_t9.rst

Changes in release 1.4
======================

Release 1.4's five-tap block has release 1.2.1's function and ``ID``
(0xD515), and applies a commit that is pending at a core reset at the first
start of frame after the reset (interface document, Requests that meet).
It is a new layout on release 1.2's floorplan: the die, the pins (name,
layer, side and position) and the M9 straps are release 1.2's, and the
hand-off check judges them against release 1.2's views, as it judged
release 1.2.1. The cells, their places and the clock tree are new, so:

* The mean ``core_clk`` arrival is release 1.2's within 1.9 ps (+0.7,
  -1.2 and -1.9 ps at SS, TT and FF; the check allows 10 ps), and no
  clock-tree table moved by more than 8.4 ps (run 24, ``make
  handoff-check``). The pad between the port and the tree is a
  ``BUFx2_ASAP7_75t_R`` now (plan, Clock tree sizes). A parent's
  ``core_clk`` tree balanced to release 1.2 or 1.2.1 needs no change.
* The port arcs moved: 2,495 of 4,536 tables by more than 10 ps, most of
  them setup and hold arcs of ``s_axis_tdata`` (up to 61.8 ps),
  ``scan_in`` (up to 81.5 ps) and ``ring_in_data`` (up to 103.6 ps), and
  clock to output of ``m_axis_tdata`` up to +56.1 ps. A top level timed
  with release 1.2's or 1.2.1's models must be timed again with these.
* Chain 15 has one flip-flop more (337; chain 14 has 336), since the
  access-error register is now a register of the RTL, not a spare.
* All 576 spares are free again.

The port budgets hold at the models' pins at every corner, in ``func`` and
``shift``, and no port reads more than 0.5 ps better through the models
than in the block (run 24; the tables below are its copies):

.. include:: generated/budget_slack.rst

The change list against release 1.2's models (tables more than 10 ps
apart) follows.

.. include:: generated/changes_1_2.rst

Changes from release 1.2 (metal revision 1)
===========================================

Release 1.2.1 changes the metal layers of release 1.2 only: the die, the
pins (193, name, layer, side and position), the M9 straps, the cells and
their places, and the 16 scan chains with their lengths and clocks are
release 1.2's. ``STATUS`` gains the access-error bit and ``ID`` reads
metal revision 1 (interface document, Access-error status); software must
read ``ID`` before it relies on the bit.

The revision's views were made and judged as a drop-in for release 1.2's
(run 20, ``make handoff-check-m1``): the die, the
pins and straps, the LEF, the Liberty models, the plain SDC and every port
budget at the models' pins passed, with no model more than 1 ps above the
block, and the mean ``core_clk`` arrival is release 1.2's (276.1 ps at SS,
+0.0 ps; +0.1 ps at TT, +0.0 ps at FF), with no clock-tree table more than
0.4 ps apart. A parent balanced to release 1.2 takes the revision as it is.

The revision's route holds every wire of release 1.2 but those of the nets
whose pins changed and of two held nets released for corner spacing, so
the clock trees and their neighbours keep release 1.2's wiring. The change
list against release 1.2's models (tables more than 10 ps apart) follows.
Of 4,488 port-arc tables, 58 were more than 10 ps apart (run 20; run 18's
route of every signal net moved 790), all on the ring ports, whose
registers also drove the patch's nets: ``ring_in_data`` and
``ring_in_valid`` setup up to +191.8 ps and ``ring_in_valid`` hold
-28.0 ps at SS, and ``ring_out_data`` and ``ring_out_valid`` clock to
output up to +65.8 ps. Every one of them was inside its budget of half the
20 ns ``ring_clk`` period (the check's budget part: 0 misses).

Changes from release 1.1
========================

Release 1.2 keeps release 1.1's die, pins (name, layer, side and
position) and M9 supply straps, and its mean ``core_clk`` arrival within
3.3 ps at SS, TT and FF; the hand-off check judges each of them against a
table of 1.1's views, with the models' clock-tree arcs. What changed for
the top level:

* The scan chains (see Scan): chain 14 is now a ``ring_clk`` chain, and
  every chain has a new length.
* The spare cells: 48 groups of 12 cells in the base layers, named
  ``spare_g<NN>_<cell>``, for a later change in the metal layers. Their
  inputs are tied low and their outputs open; the spare flip-flops are on
  the chains and clocked from their domain's ungated clock.
* The Liberty models' setup and hold arcs carry the block's derate (see
  Hand-off views), so they read a port as the block's own timing does.

The port budgets held at the models' pins at every corner, in ``func`` and
``shift``, and no port read more than 1 ps better through the models than
in the block (run 16, the release run).

A parent timed with release 1.1's models must be timed again with 1.2's.
The change list gives, by port group and arc, the tables that moved by more
than 10 ps against 1.1's, the largest move and where it is, and then the
chains:

.. include:: generated/changes_1_1.rst

Most of the moved tables are setup and hold arcs, which now carry the
derate, and the resets' setup arcs, which now carry their crossing bound
of one ``core_clk`` period.

Changes from release 1.0
========================

Release 1.1 kept release 1.0's die, pins (name, layer, side and
position), M9 supply straps and scan chain lengths, and its mean
``core_clk`` arrival within 2 ps at SS, TT and FF; the hand-off check
judged each of them against a table of 1.0's views. Its clock tree was new
and reached each register at another point than 1.0's tree did, so the
Liberty models' port arcs were not 1.0's. The port budgets held at the
models' pins: no slack was negative at any corner, in ``func`` or
``shift`` (run 13, release 1.1's release run).

A parent that was timed with release 1.0's models had to be timed again
with 1.1's. The change list gives, by port group and arc, the tables that moved
by more than 10 ps against 1.0's, the largest move and where it is:

.. include:: generated/changes_1_0.rst

The ``ring_clk`` clock-tree arcs (the latency that a parent's tree builder
reads from the model) moved by more than the mean arrival did: at SS the
1.1 model's ``ring_clk`` latency to its registers ran from 142.8 to
167.1 ps for a rising edge, against 126.4 to 144.0 ps in 1.0, while the mean
arrival at the registers moved by -2.1 ps. A parent whose tree balanced
``ring_clk`` to 1.0's model must check its ring crossings again; the ring
budgets leave more than 8.7 ns of setup slack and 34 ps of hold slack at
every corner (run 13).

Resets and start-up
===================

Both resets are active low and may be asserted asynchronously. Both clocks
must run while either reset is low.

=============== ======================= =================================================
Reset           Minimum low time        Order
=============== ======================= =================================================
``ring_rst_n``  4 ``ring_clk`` cycles   first at power-on
``core_rst_n``  4 ``core_clk`` cycles   not released before ``ring_rst_n`` has been low
                                        for its minimum, since the core copies the
                                        configuration registers that the ring reset
                                        defines
=============== ======================= =================================================

After reset the block runs with its reset settings (a 512 x 960 stripe with
image borders on both sides), without a commit. The first flit after a ring
reset may be sampled no earlier than the fourth rising ``ring_clk`` edge
after ``ring_rst_n`` rises.

Configuring the block
=====================

The block is node 13 (0xD) of the configuration ring. A write is one packet
of two flits: a header ``{node, op = 1, 00, address}`` and the data. The
shadow registers take the writes; a write of 1 to ``CONTROL`` commits them,
and the core takes the new set at the next start of frame. ``STATUS`` bit 0
(``pending``) is high until the core has taken it.

Example: a 427-column stripe of 480 rows, left image border, right side an
overlap, default weights:

=========== =========== ================================================
Header      Data        Effect
=========== =========== ================================================
``0xD404``  ``0x01AA``  ``WIDTH``: W - 1 = 426
``0xD405``  ``0x01DF``  ``HEIGHT``: H - 1 = 479
``0xD406``  ``0x0001``  ``BORDERS``: left border only
``0xD401``  ``0x0001``  ``CONTROL``: commit
``0xD002``  ``0x0000``  read ``STATUS`` until bit 0 reads 0 (the reply
                        comes back as op 2, header ``0xD802``)
=========== =========== ================================================

A commit written while ``pending`` is still set is refused and sets
``commit_error`` (``STATUS`` bit 1, write 1 to clear).

Neighbouring stripes of one image must share two input columns at each seam,
because an overlap side gives up one column. A 1280-column image is sent,
for example, as columns 0-511, 510-1021 and 1020-1279, with the outer sides
marked as image borders.

Framing-error status
====================

The stream is framed by the programmed geometry, not by ``s_axis_tlast`` and
``s_axis_tuser``, which are only compared with it. A disagreement sets a
sticky bit of ``STATUS``, read and cleared (write 1) over the ring:

=============== === =====================================================
Bit             Bit Set when
=============== === =====================================================
``eol_early``   2   ``s_axis_tlast`` on a column other than ``W - 1``
``eol_missing`` 3   no ``s_axis_tlast`` on column ``W - 1``
``sof_mid``     4   ``s_axis_tuser`` on any pixel of a stripe but its first
=============== === =====================================================

A bit reads set at most four ``ring_clk`` cycles and one ``core_clk`` cycle
after the pixel. An event that comes within 17 ``ring_clk`` cycles of an
earlier event of its kind may be held until that handshake is over, and then
reads set at most 12 ``ring_clk`` and 8 ``core_clk`` cycles after its pixel
(248 ns at the rated clocks). Software
that reads a set bit should resend the stripe after a core reset, or after
sending the rest of a short stripe; the interface document gives the outcome
of each case.

Scan
====

=================== ==============================================================
Item                Value
=================== ==============================================================
Chains              16; ``scan_in[i]`` to ``scan_out[i]``
Clock               chains 0 to 13 on ``core_clk``, 14 and 15 on ``ring_clk``
                    (``constraints/scan_chains.tsv``)
Length              378 or 379 flip-flops (chains 0 to 13), 336 (14 and 15)
Shift cycles        379 a load, against 668 in releases 1.0 and 1.1
Polarity            every link inverts (``SDFHx1`` has only ``QN``): a chain of
                    even length returns its input, an odd one its complement
Shift               10 ns period on both clocks, ``scan_en`` high
``scan_en``         timed in shift mode with 4 ns of budget outside the block;
                    hold low in functional operation
Clock gates         open while ``scan_en`` is high
=================== ==============================================================

The chains changed in release 1.2. Chain 14 moved from ``core_clk`` to
``ring_clk``, and the 668 ``ring_clk`` flip-flops, which all sat on chain
15, are split between chains 14 and 15. The spare flip-flops (48, four of
them on ``ring_clk``) are on the chains of their clock, so the ``core_clk``
chains grew by 28 flip-flops each. A test program written for 1.1 must take
the new lengths, the new polarity of chains with an odd count, and the
clock of pair 14:

===== =========== =========== =========== ===========
Chain 1.1 clock   1.1 length  1.2 clock   1.2 length
===== =========== =========== =========== ===========
0     core_clk    351         core_clk    378
1     core_clk    350         core_clk    379
2     core_clk    351         core_clk    379
3     core_clk    350         core_clk    379
4     core_clk    351         core_clk    378
5     core_clk    351         core_clk    379
6     core_clk    350         core_clk    379
7     core_clk    351         core_clk    379
8     core_clk    350         core_clk    379
9     core_clk    351         core_clk    378
10    core_clk    351         core_clk    379
11    core_clk    350         core_clk    379
12    core_clk    351         core_clk    379
13    core_clk    350         core_clk    379
14    core_clk    351         ring_clk    336
15    ring_clk    668         ring_clk    336
===== =========== =========== =========== ===========

The longest chain sets the shift of a load: 379 cycles, or 3.79 us at the
10 ns shift period, against 668 cycles (6.68 us) before.

``make scan-shift`` shifts a pattern through every chain of the routed
netlist in simulation, each chain on the clock that the table gives it. No
test patterns are delivered with the block.

Hand-off views
==============

``make handoff`` writes the views into ``build/handoff/`` from the final
database, and ``make handoff-check`` reads them back as the top level would.
None of them is committed.

=============================== ===============================================
View                            File
=============================== ===============================================
GDS                             ``gds/potoroo_dnr.gds``; the SRAMs stay empty
                                cells, since the kit has no layout for them
LEF abstract                    ``lef/potoroo_dnr.lef``
Liberty, ``func``, late and     ``lib/potoroo_dnr_ss.lib``, ``_tt``, ``_ff``, and
early, each corner in a         ``potoroo_dnr_<corner>_early.lib`` (read with
session of its own              ``read_liberty -min``)
Liberty, ``shift``              ``lib/potoroo_dnr_shift_<corner>.lib`` and
                                ``potoroo_dnr_shift_<corner>_early.lib``, with
                                the ``scan_en`` arcs
Netlist                         ``verilog/potoroo_dnr.v``, and
                                ``potoroo_dnr_physical.v`` with taps, fill and
                                decap
SPEF                            ``spef/potoroo_dnr.spef``; the kit has one set of
                                extraction rules, which serves every corner
SDC                             ``sdc/potoroo_dnr_func.sdc`` and
                                ``sdc/potoroo_dnr_shift.sdc``, plain SDC;
                                ``budgets.rst`` and the mean arrivals
                                (``arrival_<corner>.tsv``)
Slice registers                 ``slice/slice.tcl``, the site file and its
                                report, to check the slice registers after a
                                top-level ECO
=============================== ===============================================

The SDC files are written by OpenSTA's ``write_sdc`` from the mode SDCs on
the routed database, so they hold SDC commands only and need no project
script. They carry the clocks, the derates, ``scan_en`` held at 0 in
``func``, the drivers and loads, the crossings' exceptions and the port
budgets. Each port delay counts from the clock pin of one register
(``-reference_pin``), so the budget follows the clock arrival from SS to FF.
The register nearest the mean arrival can differ from corner to corner. Each
file uses, for each clock, the corner's pick whose arrival stays closest to
the other corners' picks, and names it with its spread in its opening
comments. The values are in ps and fF, as ``set_units`` states. A session
whose first Liberty file has other units warns on reading them, so the
kit's Liberty must be read before the SRAM views, which are in ns and pF.

The ``func`` models have no ``scan_en`` arc, because ``scan_en`` is held at
0 when they are written. The ``scan_in`` setup and hold arcs and the
``scan_out`` clock to output tables are in both models with the same values,
since the scan flip-flops check their SI pin whatever ``scan_en`` is. For
scan test the parent reads the ``shift`` models, which add the ``scan_en``
setup and hold arcs to both clocks. The models are written from an SDC
without ``set_driving_cell`` or ``set_load``, so that no driver or load is
counted into the arcs.

The setup and hold arcs of the Liberty models carry the block's
on-chip-variation derate, as the sign-off SDC sets it (0.95 early and 1.05
late, 0.90 and 1.10 on the SRAM macros). ``write_timing_model`` leaves
derates out, so ``make handoff`` measures each setup and hold value again on
the derated block, in a session of its own for each corner and mode
(``flow/handoff/constraint_arcs.tcl``), and writes it into both models. The
values are tables over the transition at the data pin (0 to 320 ps) and at
the clock pin (0 to 160 ps). The clock-to-output and clock-tree arcs stay
underated, because a parent derates those itself, and derating them here
would count the derate twice. Each reset's setup arc carries its crossing
bound of one ``core_clk`` period. The early models give each input its net's
smallest capacitance. In releases 1.0 and 1.1 the models carried no derate
and read a port's input setup up to 65 ps better, and its hold up to 40 ps
better, than the block's own derated timing.

Neither reset has a recovery or removal arc. Both pins are sampled as data
by the first stage of a two-flop synchronizer, and no flip-flop in the block
has an asynchronous reset. The models give each reset a setup arc to its
clock and no hold arc, since the hold side is a false path.

The hand-off check runs these comparisons:

* The LEF against the DEF: size, pins by layer and side, obstructions.
* Each Liberty model against the routed block's own timing, within 1% or
  1 ps, at every corner. In ``func`` the setup and hold of ``s_axis_tdata``,
  clock to output of ``m_axis_tdata`` and ``s_axis_tready``, the ring ports
  and the setup of both resets are compared. In ``shift`` the setup and hold
  of ``scan_in`` and ``scan_en`` and clock to output of ``scan_out`` are
  compared.
* Each plain SDC, read in a bare ``sta`` session with the hand-off netlist,
  SPEF and the kit's Liberty. Any warning on reading fails, as does a port
  or endpoint that the mode SDC constrains and the plain file leaves
  unconstrained. The worst setup and hold slack and every port's worst
  slack must lie within 1 ps of the mode SDC on the routed database.
* The port budgets at the Liberty models' pins
  (``flow/handoff/budget_check.tcl``). In a bare ``sta`` session the block is
  one cell of its late and early model under a top with the block's port
  names, and the kit's Liberty of the corner gives the driving cells. The
  plain SDC of the mode is read with each port delay counted from the late
  or early clock arrival of its reference register in the block's own
  derated timing, as a number; the commands that name a pin inside the
  block (the crossing bounds and the synchronizers' hold false paths) cannot
  stand there and are left out and counted. The part times the block itself
  on the same budgets. Every port is judged on setup and hold at SS, TT and
  FF in ``func`` and ``shift``: no slack may be negative, and no slack at the
  model's pins may exceed the block's own by more than 1 ps. Ports are
  grouped by kind and clock, and a scan port belongs to the group of its
  chain's clock.
* The views against a table of release 1.1's views
  (``flow/handoff/reference_1_1.tsv``, written by ``make handoff-reference``),
  so that the release stays a drop-in. The die, pins and supply straps must
  be equal exactly, and the mean ``core_clk`` arrival and the models'
  clock-tree arcs must lie within 10 ps at SS, TT and FF. Chain lengths and
  clocks, and the port arcs of the ``func`` models, are reported, not
  judged: the change list is written from them.

What rests on estimates
=======================

* The SRAM macros have a typical Liberty view only. Sign-off derates them by
  10% at every corner, and every path through them, and the Liberty models
  of the block, are estimates.
* Power and the drop analysis use the bench's workload activity and the
  macros' figures from that view.
* The drop figure assumes the parent reaches every M9 strap at the three
  points above; the parent's own drop is not included.
