=============================
potoroo-dnr release notes 1.0
=============================

Release 1.0 of ``potoroo_dnr``, the two-frequency iToF phasor denoiser,
hardened as one flat ASAP7 block for a ``core_clk`` of 1.0 GHz at SS
(0.63 V, 100 C), ``TAPS = 5``.

Released commit
===============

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
========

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
===========================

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
=========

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
==========================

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
==========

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
