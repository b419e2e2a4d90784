=========================
potoroo-dnr release notes
=========================

Release 1.1 (candidate, not released)
=====================================

Release 1.1 is to keep 1.0's function, interface and outline with lower
logic power. Its candidate, run 12 (flow of commit e9f3b4c), is signed off
in the working tree but is not released, because it is not yet a drop-in
for 1.0.

What changed and why, each from release 1.0's measurement (run 09):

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
  Liberty views, the resets' setup arcs, and a reference table of 1.0's
  views that ``make handoff-check`` compares against.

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

Against the 1.1 targets: power 60.1 mW (at most 62.3), the logic 16.8%
below 1.0's (at least 10%); SIGNOFF PASS with the locked limits, lock
judged and passing; setup +8.5 ps (func, SS), hold +9.8 ps (FF); clock
insertion 323 ps and skew 68 ps at SS; clock-pin slew 43.1 ps at TT; SLVT
4.02%; IR drop 1.72%; slice registers 0.000 um at every stage; scan shift
16 of 16; four-state run clean; floorplan check passes. Drop-in: die, pins,
M9 straps and chain lengths equal 1.0's; the mean ``core_clk`` arrival is
273.2, 212.1 and 178.6 ps at SS, TT and FF (1.0: 272.3, 212.9, 180.6). Port
arcs: 1,359 of 4,536 tables of the Liberty models lie more than 10 ps from
1.0's, the largest +40 ps on ``ring_out_data``. This is the open item, and
the release run (clean checkout, ``--release``) waits for it.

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
``signoff run                       the release bars
signoff/potoroo_dnr.toml
--release``
=================================== ==========================================
