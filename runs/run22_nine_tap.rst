=======================================
Run 22: the nine-tap derivative to GDS
=======================================

Run 22 took the nine-tap derivative (variant ``t9``, configuration
``potoroo_dnr_t9``) from its RTL to GDS on its own outline, and through a
whole sign-off run, in the development tree (build/ linked to the cache,
flow steps at 8 threads). The flow's settings are those of commit 142acf2,
and the ECO stage's of the commit that adds this record. The outline, the
floorplan and the trunk plan are derived in the plan (Nine-tap derivative).

Flow
====

============================ =========== =====================================
Stage                        Time        Result
============================ =========== =====================================
synthesis (Yosys, ABC)       1 min 38 s  57,483 cells (five taps: 46,099)
floorplan and scan swap      1 min       6,708 flip-flops; 53.92% after the
                                         swap on 181.44 x 120.96 um
placement                    6 min       setup +1.09 ps, hold +7.62 ps
                                         (placement parasitics, flow SDC)
clock tree and repair        7 min 34 s  setup +0.97 ps, hold +9.51 ps
global route and repair      6 min 4 s   0 overflow; setup -81.7 ps before
                                         repair, +0.28 ps after
detailed route               20 min 6 s  0 violations after 3 iterations
============================ =========== =====================================

Placement put the slice registers (2,314) on their sites, 54 spare groups
(648 cells, 0.98% of the logic area, farthest logic cell 11.98 um from a
group) and 16 chains: 431 or 432 flip-flops on each ``core_clk`` chain and
359 and 360 on the ``ring_clk`` chains. Global routing used 38.8% of M2,
29.1% of M3 and 19.3% of M4.

First route and its sign-off
============================

The first routed database passed every sign-off check (SIGNOFF PASS, 28
pass), but with little margin:

================================ ============================================
Figure                           First route (ECO with slew buffers only)
================================ ============================================
setup, func, SS                  +0.36 ps, ``m_axis_tready`` to the clock
                                 gate of ``u_stream_out.u_skid_1``
hold, func, FF                   +2.62 ps, scan input of ``spare_g04_flop``
flow's estimate after the ECO    setup +4.9 ps, hold +2.6 ps
================================ ============================================

Two causes were found:

* The port capture registers and the SRAM inputs carry a hold uncertainty
  of their own (the hold classes of ``flow/hold_margin.tcl``). A pin's own
  uncertainty replaces the clock's for setup too, which then reads 0 there.
  The flow therefore timed those 578 pins without the 30 ps setup
  uncertainty at every repair, and read the port path above at +30.2 ps
  where sign-off read +0.36 ps. This holds for the five-tap flow as well.
* The ECO stage repaired only negative slack, and the routed hold of the
  scan links into the spare flip-flops fell to 2.6 ps. A flat top level can
  read a block's inner hold a few ps worse than the block alone.

The ECO stage now reads the flow SDC again on the extraction, so that the
port delays count from registers at the routed mean arrival, and gives the
class pins their clock's setup uncertainty back
(``flow/eco_constraints.tcl``). Routed slack below a variant's targets
sends the ECO to ``repair_timing``. The targets are 0 ps for the five-tap
block, whose stages are left as they were, and 10 ps for setup and hold on
the derivative. On the same routed database the ECO then read the port
path at +0.2 ps. It added its 5 slew buffers and 22 hold buffers, swapped
6 cells to a faster flavor, and routed 1,533 nets again::

    5_route_routed.odb: setup WNS 0.2 ps, hold WNS 2.7 ps, 0 slew and 0 capacitance misses, both corners
    ECO edits: 5 slew buffers, timing repair
    [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 22 hold buffers.
    5_route.odb: setup WNS 11.3 ps, hold WNS 9.9 ps, 0 slew and 0 capacitance misses, both corners

Final database
==============

``signoff run signoff/potoroo_dnr_t9.toml --record``: SIGNOFF PASS, 28
pass, 6 not applicable (frozen, antenna, rebuilt, levels, faults, record).
runs/signoff.csv holds its rows.

=============================== =============== ================ ===========
Figure                          First route     Final            Release 1.2
=============================== =============== ================ ===========
Setup, func, SS                 +0.36 ps        +11.3 ps         +13.2 ps
Hold, func, FF                  +2.6 ps         +10.3 ps         +8.4 ps
Setup, shift, SS                +645 ps         +645 ps          +626 ps
Insertion (clock report)        304.8 ps        304.8 ps         327.0 ps
Skew (clock report)             61.3 ps         61.4 ps          69.5 ps
SRAM clock from the mean        -21.1 ps        -21.3 ps         -20.5 ps
Clock pin slew at TT            52.0 ps         51.8 ps          44.0 ps
Static IR drop, worst rail      2.34% (VDD)     2.34% (VDD)      1.72%
SLVT share                      3.59%           3.60%            3.97%
Power on the workload, TT       66.50 mW        66.50 mW         60.31 mW
Placed cells                    60,375          60,397           48,719
=============================== =============== ================ ===========

The worst setup paths are now inside the block (``u_config`` working
registers into the weight unit's stage 13, +11.3 ps, and the nine-tap
slice's stage 15 to 16, +15.4 ps). The worst hold paths are line-buffer and
window delay stages at +10.3 ps. Sign-off's clock items read a skew of
57.8 ps, a clock-pin slew of 52.5 ps at TT and a mean ``core_clk`` arrival
of 261.9, 200.0 and 165.8 ps at SS, TT and FF (``ring_clk`` 171.6 ps at SS).
The IR item fed every strap at three points: 24 VDD points on 8 straps and
27 VSS points on 9 straps. The worst drop is 16.4 mV on VDD at (39.6, 46.2)
um, in the line buffer's pixel pipeline west of the macros, and 10.7 mV on
VSS.

Placed cells are counted without taps, fill and decap (``make
cell-kinds``): 6,762 flip-flops, 296 clock gates, 1,785 clock buffers, 819
hold buffers, 1,800 repair buffers, 189 port buffers and 48,746 other logic
cells. Run 02 had placed 57,409 on the same die, before the spares, the port
buffers, the clock tree and hold repair.

Power by group
==============

``make breakdown SIGNOFF_DIR=build/signoff/potoroo_dnr_t9``, against
release 1.2's release run (run 16):

=============================== ========= ========= =========
Group                           Nine-tap  Release   Change
                                mW        1.2 mW    mW
=============================== ========= ========= =========
macros with fixed power         16.947    16.941    +0.006
macro clock pins                16.140    16.140    0
clock buffers and inverters     6.653     5.953     +0.700
clock gates                     0.740     0.663     +0.077
flip-flop clock pins            6.274     5.463     +0.811
clock wires                     1.251     1.075     +0.176
flip-flops without clock pins   3.713     3.104     +0.609
combinational logic             12.994    9.688     +3.306
hold, port and repair buffers   1.726     1.229     +0.497
spare flip-flop clock pins      0.062     0.053     +0.009
total                           66.501    60.309    +6.192
=============================== ========= ========= =========

Half of the increase is the accumulate array's multipliers and adder
trees (combinational logic), and a quarter the clock network of the 781
added flip-flops. The grid's drop rises from 1.72% to 2.34%, inside the 3%
limit, so the straps are kept.

Own checks
==========

================================== ==========================================
Check                              Result
================================== ==========================================
``make clock_report-t9``           CHECK PASS (figures above)
``make scan-shift``                16 passed, 0 failed (chains of 431, 432,
                                   359 and 360 flip-flops)
``make slvt-share``                3.60%, SLVT SHARE PASS
slice and spare checks, each stage CHECK PASS; slice registers 0.000 um
                                   from their sites
floorplan check at placement       CHECK PASS; the nine-tap database judged
                                   as a five-tap one fails die and core
``make fourstate-t9``              FOURSTATE PASS
``make netlist-check``             the five-tap netlist equals release 1.2's
``make handoff-check-t9``          CHECK PASS: LEF against the die and 193
                                   pins, plain SDC in a bare ``sta``
                                   session, every port budget met at the
                                   Liberty models' pins at SS, TT and FF
                                   (largest model minus block +0.3 ps)
================================== ==========================================

The locked bench ran in sign-off on the nine-tap RTL and on both netlists.
Each of its twelve runs printed
``TAPS = 9 from the ID register, vectors from tests/cases/taps9``; the bench
stops unless ``ID`` reads 0xD505 or 0xD509, so it read 0xD509.

Router markers
==============

The router's own check over the whole die of the final database (``make
router-markers``) found 227 markers, 177 of them on M3, of the same rules
as on release 1.2 (run 21). On the first routed database it found 215, and
with the check's gcell grid moved by 1.71 um in a scratch session 179,
none of them within 100 nm of one of the 215. As on release 1.2 they follow
the check's tiles. Sign-off's routing item reads 0 violations and its DRC
item 0 markers outside the rules that it does not judge.

Five-tap rebuild
================

With the flow of commit 56b4d54 (the define, the variant blocks in
flow/config.mk and the new ECO constraints), ``make final`` and ``make
final-m1`` rebuilt release 1.2 and release 1.2.1 in the same tree from
synthesis on. Both final DEFs equal run 20's byte for byte (``cmp``). The
five-tap ECO now reads the routed block at setup +13.6 ps and hold +8.4 ps,
where it read +22.5 ps before, and still edits nothing but its 7 slew
buffers.

Whole summary
=============

``make signoff`` over the three configurations in the same tree (every
database up to date, no ``--record``) passed 42 of its 43 rows, among them
the derivative's sign-off run (SIGNOFF PASS, 29 pass, the record check now
against its rows in runs/signoff.csv) and ``netlist-check``. The
revision's sign-off run was killed by the kernel for memory about 200 s in:
the three sign-off runs had been started side by side, with CI running on
the same machine. The summary now starts at most two at once.
Run again alone, ``signoff run signoff/potoroo_dnr_m1.toml`` ended SIGNOFF
PASS (30 pass).

Not done
========

* The deck's M2 to M4 rules (run 21's copy, not in the repository) ran over
  the whole die of the first routed database only, not the final one. They
  found 1,686 ``M4.S.5``, 35 ``M4.S.3`` and 21 ``M4.S.4`` markers (release
  1.2: 1,086, 28 and 10) and none on M2 or M3. On the final database the
  sign-off windows hold 481, 13 and 7 of them, and its DRC item passes, so
  all three are among the rules that it lists as broken by stock blocks and
  does not judge.
* The first route's sign-off figures come from a run on the database that
  the new ECO replaced; that database is not kept.
* This is a development run. Release 1.3's release run from a clean
  checkout has not been made.
