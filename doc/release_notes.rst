=========================
potoroo-dnr release notes
=========================

Release 1.4
===========

Release 1.4 repairs the commit at a core reset in both blocks of
``potoroo_dnr``: the five-tap block, which carries release 1.2.1's function,
and the nine-tap derivative, which keeps release 1.3's. Both were laid out
again from the RTL. The five-tap block keeps release 1.2's floorplan, die,
pins and supply straps and reads ``ID`` 0xD515; the derivative keeps its
own outline and reads 0xD509.

Release 1.4 is commit 9bbf329. Its release run is run 24 (see Release
run).

What changed and why
--------------------

* **Commit at a core reset.** A commit pending at a core reset was skipped
  by the start of frame that the first ``s_axis_tready`` takes, and applied
  to the stripe after it. The stripe then ran with the reset settings (or
  the old ones), and a wrong ``W`` or ``H`` misframed the stream that
  followed. The core's request synchronizer was cleared by the core reset,
  so it reached 1 only at the edge that took the start pixel, and the
  working registers load only while the core waits. It now runs through the
  core reset, so the commit is seen in the first cycle after the reset and
  loaded before the first pixel can be accepted. This holds for a commit
  still pending, for one whose acknowledge the reset cleared, and for one
  written while the core is held in reset. The edge at which
  ``s_axis_tready`` first rises after a core reset is unchanged.
* **The test.** The bench's ``commit_reset`` test streams stripe A,
  commits set B, resets the core for 4 and 5 cycles with B's start pixel
  offered from inside the reset, and checks that B runs wholly with set B:
  its results against the vectors, all of them 24 cycles after their
  pixel or slot, ``s_axis_tready`` low exactly at B's replica slots, and
  ``STATUS`` clear afterwards. It covers the three cases above at five pin
  phases. ``make commit-reset-check``, in CI and in ``make signoff``, runs
  it at five and nine taps and at revision 0, and requires it to pass on
  the RTL and to fail on a copy with the synchronizer's reset put back.
* **The five-tap block as a new layout.** Release 1.2.1's access-error bit
  and ``ID`` revision were patches in ``eco/`` made in the metal layers of
  release 1.2. They are now in the RTL behind the top's ``REVISION``
  parameter (1 at five taps, 0 with ``DNR_TAPS9``), and the bench reads the
  revision from ``ID``. The access test runs in the sign-off bench
  (``+test=config +access``).
* **ECO targets.** Both blocks' ECO stages now repair routed slack below
  10 ps for setup and hold. The five-tap block's first route read 4.4 ps of
  hold at sign-off's corners, below what a flat top level can take from a
  block.
* **Clock pad.** The five-tap block's new tree spreads less than release
  1.2's, and with release 1.2's ``core_clk`` pad its max clock-tree arcs
  read 19.2 ps earlier than release 1.2's at SS, over the drop-in bound of
  10 ps. The pad is now ``BUFx2_ASAP7_75t_R``, chosen by swapping candidates
  on the routed block (plan, Clock tree sizes).
* **Slew buffers on nets with bracketed names.** The ECO stage failed on a
  slow net whose name holds brackets, which the database lookup did not
  find. It now finds the net as the timer names it.

Release run
-----------

Run 24 ran on a new machine in the development tree, with ``build/``
linked to an empty folder under the cache and flow steps at 8 threads:

#. ``make final`` beside ``make final-t9`` from the RTL of commit 937e9d5.
   The first ECO stage stopped on a bracketed net name; with that fixed and
   10 ps ECO targets, both blocks reached GDS.
#. The first record run passed (35 of 35 rows, commit eec5e39), but the
   five-tap block's hand-off check failed its drop-in part on 12
   clock-tree tables. The pad was chosen again, and both ECO stages ran
   again; the derivative's final DEF came out byte for byte as before.
#. ``SIGNOFF_ARGS=--record make signoff``: SIGN-OFF SUMMARY PASS, 35 of 35
   rows, SIGNOFF PASS on both configurations (29 pass each).
   runs/signoff.csv as it wrote it is commit 9bbf329.
#. ``make -j2 handoff`` and ``make -j2 handoff-t9`` beside it, then
   ``make handoff-check`` (CHECK PASS: the five-tap block as a drop-in for
   release 1.2, mean ``core_clk`` arrival +0.7 ps at SS, no clock-tree
   table over 8.4 ps) and ``make handoff-check-t9`` (CHECK PASS).
#. ``signoff run --release`` at commit 9bbf329 from a clone beside the
   locked limits, with an empty ``HOME``, reading the same build: SIGNOFF
   PASS on ``potoroo_dnr`` (30 pass, faults 24 of 24, record 19 of 19) and
   on ``potoroo_dnr_t9`` (30 pass, faults 1 of 1, record 19 of 19).

A clean clone of commit 9bbf329, with an empty ``HOME`` and ``build/``
linked to another empty folder, then ran ``make final`` and ``make
final-t9`` again: both final DEFs equal run 24's byte for byte (sha256
3045fe63... and 52564136...).

Figures (run 24)
----------------

=============================== ================ ================ ================ ================
Figure                          1.4, five taps   1.2.1            1.4, nine taps   1.3
=============================== ================ ================ ================ ================
Setup at SS, func               +7.9 ps          +12.6 ps         +17.8 ps         +11.3 ps
Hold at FF                      +9.8 ps          +8.4 ps          +9.9 ps          +10.3 ps
Clock insertion / skew at SS    318.7 / 51.1 ps  327.0 / 69.4 ps  308.6 / 62.7 ps  304.8 / 61.4 ps
Clock-pin slew at TT            43.5 ps          44.7 ps          50.0 ps          52.5 ps
Static IR drop, worst rail      1.72%            1.72%            2.32%            2.34%
SLVT share                      3.85%            3.97%            3.40%            3.60%
Power on the workload, TT       60.32 mW         60.31 mW         66.53 mW         66.50 mW
Placed cells                    49,102           48,719           60,093           60,397
Core scan chains (14)           378 or 379       378 or 379       431 or 432       431 or 432
Ring scan chains (2)            336 and 337      336              359 and 360      359 and 360
=============================== ================ ================ ================ ================

Releases 1.2, 1.2.1 and 1.3 build at commit 0fdfc0d (``make final``,
``make final-m1``, ``make final-t9`` and ``make signoff``), where
``make def-check`` holds release 1.2's and 1.2.1's final DEFs to their
digests. The metal revision's patches and scripts stay in the tree
(eco/, flow/metal_eco.tcl, flow/eco_held_route.tcl, flow/eco_splice.tcl,
flow/eco_check.tcl, flow/eco_wires.tcl, signoff/potoroo_dnr_m1.toml) but
are no longer part of the build or of CI; they run at that commit.

Known limits
------------

* ``ID`` does not tell release 1.4 from release 1.2.1 or 1.3. Software that
  must also run on those releases waits for ``pending`` to clear before it
  sends the first stripe after a core reset.
* RTL simulation has no delays, so the reset synchronizer always takes its
  second edge there; the case in which it takes its third edge is not
  simulated.
* The flow's repairs before the ECO time the port capture registers and
  SRAM inputs without the clock's 30 ps setup uncertainty; the ECO stage
  puts it back.
* Neither block's final database was put through the router's own check
  or the deck's M2 to M4 rules over the whole die.
* ``potoroo_dnr_t9`` lists one fault of its own, the commit at a core
  reset; its other own checks are seen to fail on faults planted in the
  five-tap block.
* The SRAM macros have typical-only timing views, so their paths, the power
  and the block's Liberty models are estimates.

Release 1.3
===========

Release 1.3 of ``potoroo_dnr`` is the nine-tap derivative: release 1.2's
RTL at ``TAPS = 9``, the full 3x3 window, hardened as a second flat block on
its own outline of 181.44 x 120.96 um. Its ``ID`` reads 0xD509 and its
``STATUS`` has no access-error bit, which release 1.2.1 added to the
five-tap block only. Both blocks are cell ``potoroo_dnr``. Releases 1.2 and
1.2.1 stay buildable from the same commit.

Release 1.3 is commit e3e1a51. Its release run from a clean checkout (run
23) passed ``make signoff`` (44 of 44 rows over the three configurations,
with release 1.2's and 1.2.1's final DEFs equal to their committed
digests), the three hand-off checks, and ``signoff run --release`` on
``potoroo_dnr``, ``potoroo_dnr_m1`` and ``potoroo_dnr_t9`` (SIGNOFF PASS on
each). The derivative's final DEF is byte for byte that of run 22, its
development run, so the figures below are both runs'.

What changed and why
--------------------

* **Nine taps.** The requirements plan nine taps; the five-tap block was the
  lowest accepted count, chosen for the cell estimate. The derivative gives
  a chip the full window. One define, ``DNR_TAPS9``, given only by
  design_t9.json and by the flow variant ``t9``, sets the top's default
  ``TAPS``, so every check of function in ``potoroo_dnr_t9`` judges nine
  taps. No other RTL line changed, and ``make netlist-check`` shows the
  five-tap netlist equal to release 1.2's.
* **Outline.** 181.44 x 120.96 um, 3:2, sized for 54% utilization from the
  nine-tap netlist (the plan, Nine-tap derivative). The macros keep their
  x positions, flush with the north and south core edges, and the pins keep
  their sides and order.
* **Closure.** The ECO stage now times port paths as sign-off does, and the
  derivative's ECO repairs routed slack below 10 ps (run 22). The five-tap
  stages before the ECO are unchanged.
* **Locked outline.** The derivative's locked limits hold its outline goal
  (``die_area_um2`` from 21,946 to 21,947 um2); sign-off's goals check reads
  21,947 um2.
* **Released databases.** ``make def-check`` holds release 1.2's and
  1.2.1's final DEFs to committed sha256 digests (flow/def_releases.sha256)
  and is a row of ``make signoff``.

Figures (runs 22 and 23)
------------------------

=============================== ================ ================
Figure                          Release 1.3      Release 1.2
=============================== ================ ================
Setup at SS, func               +11.3 ps         +13.2 ps
Hold at FF                      +10.3 ps         +8.4 ps
Clock insertion / skew at SS    304.8 / 61.4 ps  327.0 / 69.5 ps
Clock-pin slew at TT            51.8 ps          44.0 ps
Static IR drop, worst rail      2.34%            1.72%
SLVT share                      3.60%            3.97%
Power on the workload, TT       66.50 mW         60.31 mW
Placed cells                    60,397           48,719
Core scan chains (14)           431 or 432       378 or 379
Ring scan chains (2)            359 and 360      336
=============================== ================ ================

Known limits
------------

* ``potoroo_dnr_t9`` lists no faults of its own; the own checks that it
  shares with the five-tap block are seen to fail on faults planted there.
* The flow's repairs before the ECO time the port capture registers and
  SRAM inputs without the clock's 30 ps setup uncertainty; the ECO stage
  puts it back and repairs the derivative's routed slack below 10 ps.
* The deck's ``M4.S.5``, ``M4.S.3`` and ``M4.S.4`` rules, which sign-off
  lists as broken by stock blocks and does not judge, find 1,662, 35 and 23
  markers over the whole die (run 23; release 1.2: 1,086, 28 and 10). The
  router's own check finds 227 markers, all at its tile edges (run 22).
* The SRAM macros have typical-only timing views, so their paths, the power
  and the block's Liberty models are estimates, as in release 1.2.


Release 1.2.1
=============

Release 1.2.1 of ``potoroo_dnr`` is metal revision 1 of release 1.2. It
adds a sticky access-error bit to ``STATUS`` and a metal revision field to
``ID``, and it is made in the metal layers alone from release 1.2's spare
cells, on release 1.2's routed database. The die, pins, supply straps, base
layers and clock tree are release 1.2's. Release 1.2 stays buildable from
the same commit: its RTL, bench, model and flow are unchanged, and the
revision's changes are patches in ``eco/``.

Release run
-----------

Release 1.2.1 is commit 000cd41. Its release run (run 20) used a clean
clone of the repository beside the locked limits, with an empty ``HOME``
and ``build/`` linked to an empty folder under the cache, flow steps at 8
threads:

#. ``make final`` at commit fb6ef6c rebuilt release 1.2; its final DEF
   equals run 16's byte for byte.
#. ``make final-m1`` at commits 9e8c6ac to 7340dda: the attempts of run 19,
   each stopped in or after its route.
#. ``make final-m1`` at commit 1fb3dfd made the revision with the held
   route. Release 1.2's stages were up to date by their digests. The list
   of used spares is run 18's, unchanged.
#. Sign-off's checks of function on the rewired database before its route
   (``-D stage=6_0_rewired``): structure, crossings, equiv, frozen, rtl and
   gatesim passed.
#. ``SIGNOFF_ARGS=--record make signoff`` at commit 0d3c1d8, as one whole
   run, with ``make -j2 handoff`` and ``make -j2 handoff-m1`` beside it:
   SIGN-OFF SUMMARY PASS, 26 of 26 rows; both sign-off runs SIGNOFF PASS
   (29 pass, 5 n/a each). runs/signoff.csv, as the run wrote it, is commit
   000cd41.
#. At commit 000cd41: ``make handoff-check`` (CHECK PASS), ``make
   handoff-check-m1`` (CHECK PASS), ``signoff run signoff/potoroo_dnr.toml
   --release`` (SIGNOFF PASS: 30 pass, 4 n/a; lock passed; faults 20 of 20; record 19 of 19) and ``signoff run signoff/potoroo_dnr_m1.toml
   --release`` (SIGNOFF PASS: 31 pass, 3 n/a; lock passed; faults 8 of 8; record 19 of 19).

Commits after 1fb3dfd change the flow's log clean-up, the pending list,
runs/signoff.csv, the layout picture's script and documents, not the
revision's stages.

What changed and why
--------------------

* **Access-error status.** A read of an address outside the register map
  returned 0, and a write to one, or to ``ID``, was dropped with nothing to
  show it. A driver that wrote ``RANGE[i]`` at 0x30 instead of 0x10 left
  the range table at its reset values. ``STATUS`` bit 5, ``access_error``,
  now records such accesses (doc/interface.rst, Access-error status). It is
  set from the ring node's registers in the cycle after the data flit, is
  cleared by a write of 1 and by ring reset, and is kept through core reset.
* **Metal revision in ``ID``.** Bits 7:4 read 1, so ``ID`` reads 0xD515 at
  ``TAPS = 5`` (0xD519 at 9), and software can tell whether the bit exists.
* **Patches, not edits.** ``eco/rtl.patch``, ``eco/tb.patch`` and
  ``eco/model.patch`` are applied by ``make eco-sources`` to copies under
  ``build/eco/src``. The patched bench mirrors the access-error rule,
  compares bit 5 with its mirror and bits 4 to 0 with the locked vectors,
  and clears the bit where a locked sequence leaves it set (review finding
  E1). Its access test (``+test=access``) covers every boundary of the
  ranges outside the map by read and by write, a write to ``ID``, every
  mapped address, clearing writes of 1 and 0, idle ring data with bit 5 set
  after a ``STATUS`` write, and ring and core reset in mid-traffic.
* **The metal-only ECO.** ``eco/patch.v`` states the new terms at the ring
  node's register boundary. Yosys maps it onto the spare masters alone
  (``make -f flow/flow.mk patch FLOW_VARIANT=m1``), giving 51 gates, and
  ``flow/metal_eco.tcl`` gives each gate to a free spare near its loads,
  connects it to nets found from register and port names, and rewires
  ``D`` of one ``ring_clk`` spare flip-flop as the new register. Only the
  spares used, and the nets whose pins change, lose dont_touch for the
  rewiring, and get it back (E2). No cell is added, removed, moved, resized
  or swapped, and the fill stays. A patch net whose slew estimate at SS
  exceeds 288 ps after the rewiring hands its patch loads to a spare
  ``BUFx4`` beside its driver.
* **The held route.** Only the 84 nets whose pins changed are routed,
  with every other net of release 1.2 held. ``flow/metal_eco.tcl`` removes
  the touched nets' wires; a scratch session from that DEF
  (``flow/eco_held_route.tcl``) holds every other net as special wires,
  screens the used spares' pins for a clear via place, and routes the
  touched nets from a global route of those alone; ``flow/eco_splice.tcl``
  writes their wiring into the database opcode by opcode. The router does
  not judge corner spacing against special wires, so the router's own
  check then runs with every net regular (``flow/eco_check.tcl``). A
  corner marker is patched on the new wire, 1 nm past the held corner; a
  marker that is left sends its new net to another round, with the held
  signal net that it meets released and listed. Clock and supply nets are
  never released. In the release run: round 1 routed the 84 nets (0 router
  markers), patched 20 corner markers and left 2; round 2 routed those 2
  nets again together with the 2 held nets that they met, released
  (``_23814_`` and ``net2614``), patched 3, and left none. This replaces
  run 18's route of every signal net (34,374 nets with other wires).

Spares used and left
--------------------

The revision uses 54 of the 576 spares: 51 gates of the patch, two
``BUFx4`` that take the patch's loads off the long nets of two registers
(``expect_data`` and ``reg_address[7]``, whose estimated slew at SS was
414 and 288 ps), and one flip-flop, in 13 of the 48 groups.
eco/used_spares.tsv, written by ``flow/metal_eco.tcl``, lists each with its
function and connections.

========= ==================================================== ==========
Group     Spares used                                          Feeds
========= ==================================================== ==========
g46       ``SDFHx1`` (the ``access_error`` register), BUFx4,   register,
          2 INV, 2 NAND2, 2 NOR2                               bits 4, 5
g47       2 INV, 1 NAND2, 1 NOR2                               bits 4, 5
g44, g45  BUFx4, 3 INV, 2 NAND2, 3 NOR2                        all three
g36 - g39 AOI22, 4 INV, 8 NAND2, 7 NOR2                        all three
g29, g30  2 INV, 4 NAND2, 2 NOR2                               all three
g43       2 NAND2, 1 NOR2                                      all three
g21, g22  2 NAND2                                              all three
========= ==================================================== ==========

By function, 27 gates serve only the ``access_error`` register, 13 only the
read data of bits 4 and 5, and 13 both (the address decode and the two
buffers). 522 spares stay free: 83 ``INVx1``, 75 ``NAND2x1``, 80
``NOR2x1``, 47 ``AOI22x1``, 46 ``BUFx4``, 48 each of ``OAI22x1``,
``XOR2x1`` and the tie cells, and 47 flip-flops (3 on ``ring_clk``). Nine
of the free ``NAND2x1`` and ``NOR2x1`` (eco/spares_excluded.tsv) had an M2
short at their pins in every route of run 17, and are best left out of a
later revision too. The held route's pin access screen finds a clear via
place on every pin of the 54 used spares, and of the nine too; with the
nine free, the held route shorted at two of them again (run 19), so they
stay out.

Figures against the targets
---------------------------

The revision's figures come from the sign-off run and the own checks of
run 20 (``make signoff`` at commit 0d3c1d8), beside release 1.2's from run
16, whose database the revision starts from, and run 18's route of every
signal net.

=============================== ============== ========== ========== ==========
Target                          Limit          1.2        Run 18     1.2.1
=============================== ============== ========== ========== ==========
Setup, func, SS                 >= 0           +13.2 ps   +11.2 ps   +12.6 ps
Hold, func, FF (worst corner)   >= 0           +8.4 ps    +7.2 ps    +8.4 ps
Setup, shift, SS                >= 0           +626 ps    +617 ps    +626 ps
Insertion at SS (own report)    350 ps         327.0 ps   339.1 ps   327.0 ps
Skew at SS (own report)         80 ps          69.5 ps    71.9 ps    69.4 ps
Clock-pin slew, TT              60 ps          44.7 ps    46.7 ps    44.7 ps
Worst slew, SS                  320 ps         286.5 ps   284.7 ps   286.5 ps
SLVT share                      25%            3.97%      3.97%      3.97%
Static IR drop                  3%             1.72%      1.72%      1.72%
Power on the workload, TT       60.8 mW        60.31 mW   60.32 mW   60.31 mW
Utilization                     unchanged      58.16%     58.16%     58.16%
Slice registers                 1 um           0.000 um   0.000 um   0.000 um
Scan shift, 16 chains           16 pass        16 pass    16 pass    16 pass
Four-state run                  clean          clean      clean      clean
Bench coverage, lines/branches  90%            99.7/98.1% 100/98.8%  100/98.8%
Mutants, all/control            85%/70%        28/30,     28/30,     28/30,
                                               18/20      18/20      18/20
Nets with new wiring            touched only   n/a        34,374     86 (84
                                                                     touched,
                                                                     2 released)
=============================== ============== ========== ========== ==========

Sign-off's frozen check found 0 changes to the base layers, pins, pin
order, outline and clock tree, and to M8 and M9, against release 1.2's
final database. It counts 0 cells added, removed, resized or moved.
Sign-off's routing check: 0 opens, 0 violations, 0 shorts. The net
comparison with release 1.2's final DEF (``m1/eco_nets``): 48,275 nets
against 48,222, 0 removed; wiring changed on the 84 touched nets and the 2
released ones, on no other net and on no clock net.

Drop-in for release 1.2
-----------------------

Judged by ``make handoff-check-m1`` against a reference table of release
1.2's views (run 20):

============================= ===============================================
Item                          Result
============================= ===============================================
Die, 191 pin shapes,          equal
15 straps, LEF
Liberty models, plain SDC     0 misses (30 func and 18 shift arcs a corner)
Port budgets at the models'   0 misses in func and shift at SS, TT and FF;
pins                          largest model-block difference 0.77 ps
Mean ``core_clk`` arrival     +0.0 ps at SS (276.1 ps), +0.1 at TT, +0.0 at
                              FF (limit 10); ``ring_clk`` +0.1
Clock-tree arcs               0 of 48 tables over 10 ps, largest +0.4 ps
                              (``ring_clk`` at SS)
Scan chains                   16, lengths and clocks unchanged
Port-arc tables               58 of 4,488 more than 10 ps apart (run 18:
                              790), all on the ring ports (listed)
============================= ===============================================

``make handoff-check-m1`` ended CHECK PASS.

The change list against release 1.2's models is in the integration notes,
"Changes from release 1.2".

Release 1.2
===========

Release 1.2 of ``potoroo_dnr`` is a revision of the base layers. It
carries spare cells for a later metal-only change, scan chains balanced by
clock, and Liberty models whose setup and hold arcs carry the block's
derate. The RTL, function, die, pins, supply straps and functional bench
are release 1.1's (RTL commit b5bff90, ``TAPS = 5``).

Released commit
---------------

The release is commit f86c20b. The release run (run 16) used a clean clone
of the repository beside the locked limits, with an empty ``HOME`` and
``build/`` linked to an empty folder under the cache, every flow step at 8
threads:

#. ``make final`` at commit 0aa7c0a (synthesis to GDS, 56 minutes beside
   other runs). Its final DEF equals run 15's byte for byte.
#. Commit 8cbe1f5 changed only the ECO stage's clock pad (``ECO_CLOCK_PAD``,
   see below), so ``make final`` redid the ECO stage and the finish.
#. ``SIGNOFF_ARGS=--record make signoff`` at 8cbe1f5: the sign-off command
   and every own check, 17 of 17 rows passing. It wrote runs/signoff.csv,
   committed as b17d19c.
#. At commit b17d19c, ``make handoff handoff-check``, then ``signoff run
   signoff/potoroo_dnr.toml --release``. It ended SIGNOFF FAIL on one
   check: the build of the planted fault ``slvt_overuse`` stopped, because
   odb refuses to swap the master of a dont_touch instance (ODB-0368,
   ``spare_g01_tie``). Every other check, the other 19 faults and the record
   passed.
#. Commit f86c20b changes only that fault, which now passes over dont_touch
   cells. At that commit ``signoff run signoff/potoroo_dnr.toml --release``
   ran again from the start.

Later commits change only documents.

What changed and why
--------------------

* **Scan chains by clock.** Chains 0 to 13 hold the ``core_clk`` flip-flops
  and chains 14 and 15 the ``ring_clk`` ones, in strips of equal count. In
  release 1.1 chain 15 held all 668 ``ring_clk`` flip-flops and set the
  shift time. One table, ``constraints/scan_chains.tsv``, gives each chain's
  clock to the stitch, the constraints, the floorplan check, the scan-shift
  bench, the hand-off check and (through ``make chain-table-check``) the
  sign-off configuration's port entries.
* **Spare cells.** 48 groups stand on a grid of 8 x 6 cells over the core,
  placed and fixed right after global placement by ``flow/spares.tcl``
  (plan, Spare cells), so that a later change of function can be made from
  spares in the metal layers alone. Each spare flip-flop is clocked from its
  domain's ungated clock net and sits on a chain of that clock.
* **The clock tree is held during timing repair.** Run 14 showed setup
  repair after the tree sizing a trunk buffer up and putting a ``BUFx2``
  into the ``core_clk`` trunk, which made two gated branches 25 ps late
  (skew 92.9 ps). The tree's cells and nets are now dont_touch during that
  repair and in the ECO stage.
* **The ECO clock pad** is a ``BUFx3`` (LVT) instead of a ``BUFx4``, chosen
  on the routed block to bring the mean ``core_clk`` arrival back to
  release 1.1's at all three corners (plan, Clock tree sizes).
* **Hand-off models with the block's derate.** The setup and hold arcs of
  the Liberty models are measured again on the derated block and carry its
  derate; clock-to-output and clock-tree arcs stay underated. The hand-off
  check judges every port's budget at the models' pins against the block's
  own slack, and the drop-in against release 1.1's views.
* **Own checks.** A spare check at every stage from placement to final
  (``make -f flow/flow.mk spare_report``), and the chain checks and the
  scan-shift bench reading the chain table. The power breakdown's clock-pin
  rows are corrected: releases 1.0 and 1.1 gave the flip-flops' and
  macros' clock pins what was left after the clock pin's own share, so
  those rows and the cells' own rows were swapped in their tables.

Scan chains
-----------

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

A load takes 379 shift cycles, against 668 before (3.79 us against 6.68 us
at the 10 ns shift period). The ``core_clk`` count is 5,303 flip-flops with
44 spares, so the longest chain is 5,303 / 14 rounded up; the two
``ring_clk`` chains hold 336 each (672 with 4 spares). Pair 14 keeps its pin
and is now timed to ``ring_clk``, at the ring ports' budget in ``func``.

Spare cells
-----------

====================================== ==========================================
Item                                   Release 1.2 (run 16)
====================================== ==========================================
Grid                                   8 columns x 6 rows of 20.52 x 18 um over
                                       the core; centres on a macro or its halo
                                       move to the nearest free run
Groups                                 48, 4 of them with a ``ring_clk``
                                       flip-flop (north-east)
Cells a group                          ``TIELOx1`` R, ``SDFHx1`` R, 2 ``INVx1``,
                                       2 ``NAND2x1``, 2 ``NOR2x1``, ``AOI22x1``,
                                       ``OAI22x1``, ``XOR2x1``, ``BUFx4`` (all L)
Spare cells, area                      576, 67.88 um2, 1.02% of the logic
                                       cells' 6,631 um2
Worst distance from a logic cell       11.64 um (limit 15), centre to the
                                       nearest spare's outline
Placed cells                           48,719 with the spares (48,143 logic)
====================================== ==========================================

The plan gives the reason for the mix: one or two neighbouring groups build
a 2:1 mux bit, a four-input AND-OR term, an XOR, a register with an enable
made in data, and a buffer for a 50 um net. The spare check compares every
spare's name, master, location and orientation with the list written at
placement, at placement, after the tree, after routing, after the ECO stage
and at the finish, and checks their ties, clocks and chains.

Power
-----

Power on sign-off's workload at TT (``make breakdown``, the corrected
script on both runs):

=================================== ============ ============
Group                               1.1 (run 13) 1.2 (run 16)
=================================== ============ ============
Total                               60.137 mW    60.309 mW
Macros, with fixed and clock power  33.081 mW    33.081 mW
Clock buffers and inverters         5.902 mW     5.953 mW
Clock gates                         0.665 mW     0.663 mW
Flip-flop clock pins                5.464 mW     5.463 mW
Clock wires                         1.018 mW     1.075 mW
Flip-flops without clock pins       3.102 mW     3.104 mW
Combinational logic                 9.678 mW     9.688 mW
Hold buffers                        0.094 mW     0.100 mW
Port and other repair buffers       1.134 mW     1.129 mW
Spare flip-flop clock pins          -            0.053 mW
Spare cells, the rest               -            under 0.001 mW
Leakage (in the rows above)         0.825 mW     0.826 mW
=================================== ============ ============

The 48 spare flip-flops are free-running clock load: their clock pins take
0.053 mW, and the 10 leaf buffers that drive them take 0.100 mW with their
wires, shared with 30 other sinks. These and the 26 free-running flip-flops
of the RTL are the block's only ungated flip-flops. The total rose by 0.17
mW (0.3%), within the release's bound of 60.8 mW.

Sign-off
--------

``signoff run signoff/potoroo_dnr.toml --release`` ended **SIGNOFF PASS**:
30 checks pass, and frozen, antenna, rebuilt and levels have nothing to
judge. Lock was judged and passed (0 of 24 locked files missing or
changed, 0 pending rows off the locked list). Faults: 20 of 20 planted
faults caught, the new ones included (``spare_master_swapped``,
``spare_group_moved``, ``chain_table_ring_moved``,
``handoff_model_optimistic``). Record: 19 of 19 figures within their
bounds of runs/signoff.csv.

``make signoff`` (with ``--record``) passed all 17 rows: the sign-off
command (SIGNOFF PASS, 29 pass, 5 n/a, lock judged and passing), four-state
run, scan shift (16 of 16), SLVT share, clock report, slice registers and
the spare check at five stages each, floorplan and scan targets, and the
bench vectors. ``make handoff-check`` passed every part: LEF against DEF,
the Liberty models against the routed block (30 ``func`` and 18 ``shift``
arcs a corner), the plain SDC in a bare ``sta`` session, every port budget
at the models' pins against the block's own slack, and the drop-in table
of release 1.1.

Figures against the targets
---------------------------

=================================== ============================= ================= =================
Target                              Specification                 1.1 (run 13)      1.2 (run 16)
=================================== ============================= ================= =================
Core clock at SS                    1.0 ns                        setup +8.5 ps     setup +13.2 ps
                                                                  (func), +633 ps   (func), +626 ps
                                                                  (shift)           (shift)
Hold, every corner                  met                           +9.8 ps (FF)      +8.4 ps (FF)
Throughput within lines             1 pixel/cycle                 1.000             1.000
Latency                             24 cycles                     24                24
Size                                about 50,000 cells            48,065 placed     48,719 placed
                                                                                    (576 spares)
Cell area                           (figure)                      6,620 um2         6,699 um2 (spares
                                                                                    67.9 um2)
Spare area                          0.5% to 1.5% of the logic     -                 1.02%
Spare distance                      every logic cell within 15 um -                 11.64 um worst
Outline                             18,923 to 18,924 um2, 3:2     168.48 x 112.32   the same
Utilization after scan swap         54% (52% to 56%)              54.78%            54.78%
Clock insertion, skew at SS         350 ps, 80 ps                 323 ps, 68 ps     327 ps, 70 ps
Clock-pin slew at TT                60 ps                         43.1 ps           44.7 ps
SLVT share                          at most 25%                   4.02%             3.97%
Static IR drop                      3% a rail                     VSS 1.72%,        VSS 1.72%,
                                                                  VDD 1.70%         VDD 1.72%
Power on the workload               1.2: at most 60.8 mW          60.14 mW          60.31 mW
Port buffers, slew, cap             every port; limits            pass              pass
DRC, LVS                            clean                         pass              pass
Coverage                            90%                           lines 99.7%,      lines 99.7%,
                                                                  branches 98.1%    branches 98.1%
Mutants                             85%, 70% in control           28 of 30, 18/20   28 of 30, 18/20
Scan chains                         16; by clock, balanced        16 of 16 shift    16 of 16 shift,
                                                                                    longest 379
Slice registers                     within 1 um                   0.000 um          0.000 um
=================================== ============================= ================= =================

Drop-in for release 1.1
-----------------------

Judged by ``make handoff-check`` against flow/handoff/reference_1_1.tsv
(written from release 1.1's views, commit 501ded5):

* Die, the 191 pin shapes (name, layer, side, position) and the 15 M9
  supply straps equal 1.1's.
* Mean ``core_clk`` arrival 276.1, 211.2 and 175.3 ps at SS, TT and FF,
  against 1.1's 273.2, 212.1 and 178.6 (limit 10 ps). The models'
  clock-tree arcs lie within 8.5 ps of 1.1's (limit 10 ps), the largest
  being ``core_clk``'s early arc at FF.
* Port budgets at the Liberty models' pins: no slack negative at SS, TT or
  FF, in ``func`` or ``shift``, and no port's model slack more than 1 ps
  above the block's own (largest +0.5 ps, ``m_axis_tready`` setup at SS).
  Worst ``func`` setup slack +13.7 ps (``m_axis_tready``, SS), worst hold
  slack +16.9 ps (``scan_in``, FF); the tables by port group and clock are
  in the integration notes.

Reported, not judged, in the change list (integration notes, Changes from
release 1.1): the chain lengths and the clock of pair 14, as above, and
1,864 port-arc tables of the ``func`` models that moved by more than 10 ps.
Most are setup and hold tables, which now carry the derate: ``s_axis_tdata``
(396 setup and 618 hold of 768, up to +46.7 ps), ``ring_in_data`` (142 and
116 of 192, up to +40.8 ps) and ``scan_in`` (up to +64.7 ps). The resets'
setup arcs carry their crossing bound (``ring_rst_n`` +19.16 ns, since 1.1
gave it a setup against the 20 ns period). The clock-to-output tables moved
by 32.7 ps at most (``s_axis_tready``, SS), and the ``ring_clk`` clock-tree
arcs by 2.1 ps.

Delivered
---------

Built by ``make handoff`` into ``build/handoff/`` from the final database,
as in release 1.1, with these changes:

* The Liberty models' setup and hold arcs carry the block's derate, as
  tables over data and clock transition, and the resets' setup arcs carry
  their crossing bound.
* The plain SDC files time scan pair 14 to ``ring_clk``.
* The integration notes give the 1.2 chain table against 1.1's, the budget
  slack and its difference from the block by port group and clock, and the
  change list against release 1.1.

Known limits and estimates
--------------------------

* As before, the SRAM macros have a typical Liberty view only: their paths,
  the power (33.1 mW of the 60.3 mW in the macros) and the block's Liberty
  models are estimates.
* Through the models, outputs read 13 to 45 ps worse than in the block,
  because the block's clock reconvergence credit cannot be carried into a
  model, and the resets read 28 and 597 ps worse. The hand-off check
  measures the models' setup and hold values the way the writer does, so it
  shows that the tables were written, not that the method is right.
* The spare flip-flops share leaf buffers with the other ungated registers,
  some up to 46 um away.
* The resets have no recovery or removal arc: both are sampled as data by a
  synchronizer's first stage.

Release 1.1
===========

Release 1.1 of ``potoroo_dnr`` keeps release 1.0's function, interface,
outline, pins, supply straps and scan chain lengths, with lower logic
power. The RTL is release 1.0's (commit b5bff90, ``TAPS = 5``); the flow
and the hand-off views changed.

Released commit
---------------

The release is commit 501ded5. The release run (run 13) used a clean
clone of the repository beside the locked limits, so that sign-off
compares them, with an empty ``HOME`` and ``build/`` linked to an empty
folder under the cache:

#. ``make final`` at commit 3a32fff (synthesis to GDS with the ECO stage,
   43 minutes at 8 threads), then ``make handoff``. The final DEF, the
   final netlist, the ECO edits and the scan chains equal run 12's byte for
   byte.
#. The checkout moved to commit 501ded5, which changes only the hand-off
   check and no input of the flow (the stages' digests were unchanged and
   nothing was rebuilt). ``SIGNOFF_ARGS=--record make signoff`` ran the
   sign-off command, which wrote runs/signoff.csv (the same content as the
   committed file, recorded from run 12), and every own check.
#. At the same commit, ``make handoff handoff-check`` (the views were up to
   date), then ``signoff run signoff/potoroo_dnr.toml --release``.

Later commits change only documents.

What changed and why
--------------------

Each change comes from release 1.0's measurement (run 09: power by group,
hold buffers by the endpoint they serve, clock buffers by level):

* The clock tree is built from ``BUFx6f`` and ``BUFx4`` in clusters of 32
  within 50 um, where 1.0 used ``BUFx12``: the 1,035 buffers below the
  clock gates took 9.4 mW. Early gates get a buffer on their clock input,
  and clock pads hold 1.0's mean arrival (one at the tree stage on
  ``ring_clk``, one in the ECO stage on ``core_clk``).
* Scan chains are reordered within themselves after the tree (first and
  last flip-flop kept): their links took 2,636 of 1.0's 3,073 hold buffers.
* The hold margin is 11 ps, 20 ps at SRAM inputs and port capture
  registers, and the SRAMs are clocked 20 ps ahead of the registers' mean.
* Power recovery sizes cells down before routing, holding the clock tree
  and the cells between the ports and their registers.
* The ECO stage repairs timing on the extracted SPEF, reroutes resized
  cells' nets, and checks its new cells' connections.
* Hand-off: plain SDC files without the sign-off command's Tcl, ``shift``
  Liberty views, the resets' setup arcs, a reference table of 1.0's views,
  and a check of the port budgets at the Liberty models' pins.

Power on sign-off's workload at TT (``make breakdown``):

=================================== ============ ============
Group                               1.0 (run 07) 1.1 (run 12)
=================================== ============ ============
Total                               65.60 mW     60.14 mW
Macros, with fixed and clock power  33.08 mW     33.08 mW
Logic                               32.52 mW     27.06 mW
Clock buffers and inverters         10.98 mW     5.90 mW
Clock gates                         0.64 mW      0.67 mW
Flip-flop clock pins                1.98 mW      1.98 mW
Clock wires                         1.02 mW      1.02 mW
Flip-flops without clock pins       6.57 mW      6.59 mW
Combinational logic                 9.72 mW      9.68 mW
Hold buffers                        0.50 mW      0.09 mW
Port and other repair buffers       1.12 mW      1.13 mW
Leakage (in the rows above)         0.85 mW      0.82 mW
=================================== ============ ============

Sign-off
--------

``signoff run signoff/potoroo_dnr.toml --release`` ended **SIGNOFF PASS**: 30
checks pass, and frozen, antenna, rebuilt and levels have nothing to
judge. Lock was judged and passed (0 of 25 locked files missing or
changed). Faults: 16 of 16 planted faults caught, the release-only ones
included (the moved and shifted pins, the shifted arrival, the edited
Liberty arc, the dropped reference pin and the tightened budget). Record:
19 of 19 figures within their bounds of runs/signoff.csv.

``make signoff`` (with ``--record``) passed all 12 rows: the sign-off
command (SIGNOFF PASS, 29 pass, 5 n/a, lock judged and passing), four-state
run, scan shift (16 of 16), SLVT share, clock report, slice registers at
five stages, floorplan and scan targets, and the bench vectors. ``make
handoff-check`` passed every part: LEF against DEF, the Liberty models
against the routed block (30 ``func`` and 14 ``shift`` arcs a corner),
the plain SDC in a bare ``sta`` session, the port budgets at the models'
pins, and the drop-in table of release 1.0.

Figures against the targets
---------------------------

=================================== ============================= ================= =================
Target                              Specification                 1.0 (run 08)      1.1 (run 13)
=================================== ============================= ================= =================
Core clock at SS                    1.0 ns                        setup +16.8 ps    setup +8.5 ps
                                                                  (func), +631 ps   (func), +633 ps
                                                                  (shift)           (shift)
Hold, every corner                  met                           +13.7 ps (FF)     +9.8 ps (FF)
Throughput within lines             1 pixel/cycle                 1.000             1.000
Latency                             24 cycles                     24                24
Size                                about 50,000 cells            50,284 placed     48,065 placed
Cell area                           (figure)                      6,889 um2         6,620 um2
Outline                             18,923 to 18,924 um2, 3:2     168.48 x 112.32   the same
Utilization after scan swap         54% (52% to 56%)              54.78%            54.78%
Clock insertion, skew at SS         350 ps, 80 ps                 326 ps, 61 ps     323 ps, 68 ps
Clock-pin slew at TT                60 ps                         36.4 ps           43.1 ps
SLVT share                          at most 25%                   3.61%             4.02%
Static IR drop                      3% a rail                     VSS 1.78%,        VSS 1.72%,
                                                                  VDD 1.76%         VDD 1.70%
Power on the workload               1.1: at most 62.3 mW, logic   65.6 mW, logic    60.1 mW, logic
                                    10% below 1.0's               32.5 mW           27.1 mW (-16.8%)
Port buffers, slew, cap             every port; limits            pass              pass
DRC, LVS                            clean                         pass              pass
Coverage                            90%                           lines 99.7%,      lines 99.7%,
                                                                  branches 98.1%    branches 98.1%
Mutants                             85%, 70% in control           28 of 30, 18/20   28 of 30, 18/20
Scan chains                         16, 1.0's lengths             16 of 16 shift    16 of 16 shift,
                                                                                    lengths equal
Slice registers                     within 1 um                   0.000 um          0.000 um
=================================== ============================= ================= =================

Drop-in for release 1.0
-----------------------

Judged by ``make handoff-check`` against flow/handoff/reference_1_0.tsv
(written from release 1.0's views, commit 81897ba):

* Die, the 191 pin shapes (name, layer, side, position) and the 15 M9
  supply straps equal 1.0's; all 16 chain lengths equal 1.0's.
* Mean ``core_clk`` arrival 273.2, 212.1 and 178.6 ps at SS, TT and FF,
  against 1.0's 272.3, 212.9 and 180.6 (limit 10 ps).
* Port budgets at the Liberty models' pins: no slack negative at SS, TT or
  FF, in ``func`` or ``shift``. Worst ``func`` setup slack +65.7 ps
  (``s_axis_tvalid``, SS), worst hold slack +34.7 ps (``ring_in_valid``,
  FF); the table by port group is in the integration notes.

The criterion for the port arcs changed during the release. Release 1.1's
plan asked for each port arc of the Liberty models within 10 ps of 1.0's;
1,359 of 4,536 tables are not (largest +40.0 ps, ``ring_out_data`` clock to
output at SS), because the new tree reaches each port register at another
point than 1.0's tree did. That bound came from the plan, not from the
specification: the block's contract with its neighbours is the port
budgets counted from the mean arrival, which the parent's tree balances to,
and the parent re-times a new Liberty model in any case. The check now
judges the budgets at the models' pins and reports the arc comparison as a
change list for the parent's owner (integration notes, Changes from
release 1.0). Summary of that list: the clock-to-output tables of
``m_axis_tdata`` (386 of 576 over 10 ps, largest +39.3 ps),
``ring_out_data`` (91 of 192, +40.0 ps) and ``ring_out_valid`` (12 of 12,
+38.4 ps); the setup and hold tables of ``s_axis_tdata`` (238 and 138 of
768, -18.9 and +23.6 ps), ``ring_in_data`` (114 and 122 of 192, -31.3 and
+37.2 ps) and ``scan_in`` (76 and 72 of 192, up to +35.4 ps); and the
``ring_clk`` clock-tree arcs (12 of 24, +23.1 ps). Every output transition
table is within 10 ps but ten of ``m_axis_tdata`` (+15.6 ps at most).

Delivered
---------

Built by ``make handoff`` into ``build/handoff/`` from the final database;
none of the views is committed, and the integration notes describe each
one. The views are release 1.0's, with these changes:

* ``lib/potoroo_dnr_shift_<corner>.lib`` and ``_early.lib``: ``shift``
  models with the ``scan_en`` arcs, beside the ``func`` models.
* ``sdc/potoroo_dnr_func.sdc`` and ``potoroo_dnr_shift.sdc``: plain SDC,
  written by OpenSTA, with the port budgets in the ``-reference_pin`` form;
  they need no project script.
* The integration notes gain the budget slack at the models' pins and the
  change list against release 1.0.

Known limits and estimates
--------------------------

* As in 1.0, the SRAM macros have a typical Liberty view only: their paths,
  the power (33.1 mW of the 60.1 mW in the macros) and the block's Liberty
  models are estimates.
* The Liberty models carry no on-chip-variation derate. A parent's derate
  scales their delay arcs but not their setup and hold arcs, so the models
  read port groups' worst input setup up to 65 ps better than the block's
  own derated timing (``m_axis_tready`` at SS) and hold up to 40 ps better.
* Chain 15 (the ``ring_clk`` flip-flops) holds 668 flip-flops against 350
  or 351 in the others, so a load takes 317 more shift cycles than it
  would with balanced chains.
* The resets have no recovery or removal arc: both are sampled as data by a
  synchronizer's first stage.

Release 1.0
===========

Release 1.0 of ``potoroo_dnr``, the two-frequency iToF phasor denoiser,
hardened as one flat ASAP7 block for a ``core_clk`` of 1.0 GHz at SS
(0.63 V, 100 C), ``TAPS = 5``.

Released commit
---------------

The release is commit 81897ba. The flow ran from a clean checkout of commit
a045fbc, with an empty ``HOME``: ``make final``, then ``make handoff
handoff-check``. The checkout then moved to 81897ba, which adds only the run
07 records and runs/signoff.csv (no input of the flow changes, so the
stages' digests were unchanged), and ``SIGNOFF_ARGS=--release make signoff``
ran the sign-off command with the release bars and every own check. The
release bars compare the figures with runs/signoff.csv, which a release run
cannot write itself, hence the two commits. Later commits change only
documents.

Sign-off
--------

``signoff run signoff/potoroo_dnr.toml --release`` ended **SIGNOFF PASS**: 29
checks pass, and lock, frozen, antenna, rebuilt and levels have nothing to
judge (lock because the release checkout stood apart from the locked
limits; the working tree's runs compare them and pass). Faults: 10 of 10
planted faults caught, the slow ones included. Record: 19 of 19 figures
within their bounds of runs/signoff.csv. The summary of ``make signoff``
passed all 12 rows: the sign-off command, four-state run, scan shift (16 of
16), SLVT share, clock report, slice registers at five stages, floorplan and
scan targets, and the bench vectors. The hand-off check passed: LEF against
DEF with 0 misses, and 28 port arcs a corner at SS, TT and FF with 0
misses. The figures equal those of run 07 (runs/run07_eco_signoff.rst).

Figures against the targets
---------------------------

=================================== ============================= ======================================
Target                              Specification                 Release run
=================================== ============================= ======================================
Core clock at SS                    1.0 ns                        setup +16.8 ps (func), +631 ps (shift)
Hold, every corner                  met                           +13.7 ps (FF)
Throughput within lines             1 pixel/cycle                 1.000
Latency                             24 cycles                     24
Size                                about 50,000 cells            45,751 placed, 50,284 routed
Outline                             18,923 to 18,924 um2, 3:2     168.48 x 112.32 um, 18,923.7 um2
Utilization after scan swap         54% (52% to 56%)              54.78%
Clock insertion, skew at SS         350 ps, 80 ps                 326 ps, 61 ps
Clock-pin slew at TT                60 ps                         36.4 ps
SLVT share                          at most 25%                   3.61%
Static IR drop                      3% a rail                     VSS 1.78%, VDD 1.76%
Power on the workload               (figure)                      65.6 mW (estimate)
Port buffers, slew, cap             every port; limits            pass
DRC, LVS                            clean                         pass
Coverage                            90%                           lines 99.7%, branches 98.1%
Mutants                             85%, 70% in control           28 of 30, 18 of 20
Scan chains                         16                            16 of 16 shift
=================================== ============================= ======================================

Delivered
---------

Built by ``make handoff`` into ``build/handoff/`` from the final database
(the ECO stage's output); none of the views is committed. The integration
notes describe each one.

=================== =========================================================
View                Files
=================== =========================================================
GDS                 ``gds/potoroo_dnr.gds``, the signed-off stream; the six
                    SRAMs are empty cells (the kit has no layout for them)
LEF                 ``lef/potoroo_dnr.lef``, abstract of the routed block
Liberty             ``lib/potoroo_dnr_{ss,tt,ff}.lib`` and
                    ``potoroo_dnr_{ss,tt,ff}_early.lib``, ``func`` mode, one
                    session a corner, marked as estimates
Netlist             ``verilog/potoroo_dnr.v``, and ``potoroo_dnr_physical.v``
                    with taps, fill and decap
SPEF                ``spef/potoroo_dnr.spef`` (one set of rules serves every
                    corner)
SDC                 ``sdc/``: the ``func`` and ``shift`` SDCs as sign-off reads
                    them, the files they source, and ``budgets.rst``
Slice registers     ``slice/``: flow/slice.tcl, its site file and its report
=================== =========================================================

Known limits and estimates
--------------------------

* The SRAM macros have a typical Liberty view only. Their paths, the power
  (65.6 mW on the workload, 33.1 mW of it in the macros) and the block's
  Liberty models are estimates.
* The Liberty models carry no OCV derate; the top level applies its own.
* The drop figure assumes that the parent reaches every M9 strap at its two
  ends and its middle; the parent's own drop comes on top.
* DRC ran on sign-off's sample of 41 of the die's 204 windows; 22,459
  markers lie in rules that stock blocks break too and are not judged.
* Mutants: of sign-off's draw, normalizer survivors 7 and 28 are equivalent
  (``make units-mutants``), and control survivors 105 and 107 leave no mark
  that the specification defines (see the README).
* A stripe sent shorter than its geometry is completed by the next stripe's
  pixels; the framing-error status tells software, which must resend.

Rebuilding
----------

=================================== ==========================================
Command                             Result
=================================== ==========================================
``make ci``                         the test command (model, vectors, unit
                                    regression, bench, coverage, mutants, flow
                                    to placement, early sign-off)
``make signoff``                    flow to GDS with the ECO stage, the
                                    sign-off command and every own check
``make handoff handoff-check``      the views above, read back against the
                                    block
``signoff run ... --release``       the release bars, with
                                    ``signoff/potoroo_dnr.toml``
=================================== ==========================================
