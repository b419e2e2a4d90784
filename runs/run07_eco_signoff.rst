==========================================================
Run 07: ECO stage on the routed block, SIGNOFF PASS
==========================================================

Run 06's flow (RTL of commit b5bff90) with the bounds for the framing-error
handshakes added to the crossings, which changes the flow's SDC, so the flow
ran again from synthesis. Placement, tree and route came out as in run 06
(placement +4.9/+20.0 ps, tree +0.4/+17.4 ps on the flow's estimate, no
global-route overflow, detailed route 10,828 violations after the first
pass and none after seven). The new ECO stage then repaired what run 06's
sign-off had found, on the routed database, and the whole sign-off passed.
Flow and scripts of commit a045fbc.

ECO stage
=========

``flow/eco_find.tcl`` times the routed database as sign-off does (the kit's
extraction rules with its via resistances, both corners) and writes the
edits as a script; ``flow/eco.tcl`` makes them with incremental global and
detailed routing. On this database, from ``5_eco_find.rpt``::

    5_route_routed.odb: setup WNS 16.3 ps, hold WNS 13.8 ps, 24 slew and 0 capacitance misses, both corners
    slew: net2669, 24 pins behind eco_slew_0 at (121.449, 7.015)
    slew: net2699, 35 pins behind eco_slew_1 at (19.037, 80.561)
    ...
    ECO edits: 6 slew buffers

The 24 misses are scan-enable pins at FF, the same class as run 06's 31.
Pins over 90% of the 320 ps limit are moved behind a ``BUFx8`` at their
centre, six buffers in all. 376 nets near the new cells were routed again;
the detailed route went 621, 80, 35, 0. The check after the stage
(``5_eco_check.rpt``)::

    5_route.odb: setup WNS 16.1 ps, hold WNS 13.8 ps, 0 slew and 0 capacitance misses, both corners

The stage took five attempts on run 06's database before it worked. Each
failure decided part of the script:

================================= ============================================
Attempt                           What happened, and the change
================================= ============================================
repair_timing on the flow's own   global route stopped on congestion
extraction                        (GRT-0116): the session had no layer
                                  adjustments. The platform's FASTROUTE_TCL
                                  is now sourced.
extraction without SPEF           the timer ignored the extraction: setup
                                  +102.7 ps and hold -27.5 ps against
                                  sign-off's +16.2 and +13.6. The extraction
                                  is now written and read back as SPEF, for
                                  each corner.
repair_design for the slew        it judged slew on its own wire estimate
                                  and found nothing to do; the pins are now
                                  moved behind buffers by name
detailed route after extraction   in the same session the router counted
                                  479,436 violations; the extraction now
                                  runs in a session of its own
                                  (eco_find.tcl)
detailed route with the trunk's   165 spacing markers between the clock
rule                              trunk and the M2 rails that the router
                                  could not clear; with no edit at all it
                                  counted over 160 in its first pass, and
                                  none with the rule taken off. The rule,
                                  which served the first route only, is
                                  taken off in the ECO
================================= ============================================

Two smaller faults were found on the way: ``insert_buffer`` matched none of
the loads when they were given as one list of escaped names (now one
``get_pins`` a load, and the stage fails if the count of new cells differs
from the edits), and some inserted cells were left unplaced (now set placed
before legalization).

Sign-off
========

``signoff run signoff/potoroo_dnr.toml --record`` ended **SIGNOFF PASS**:
29 checks pass, and frozen, antenna, rebuilt, levels and record have
nothing to judge (record wrote 17 figures to runs/signoff.csv).

============================ =======================================================
Check                        Result
============================ =======================================================
slack                        setup +16.8 ps (func, SS), hold +13.7 ps (FF); shift
                             +631 ps setup at SS; TNS 0 everywhere
electrical                   0 pins over; worst slew 287 ps at FF (limit 320)
ir                           VSS 1.78% (12.5 mV), VDD 1.76% (12.3 mV), limit 3%
clocks                       mean arrival 272 ps at SS, 213 at TT, 181 at FF;
                             skew 57 ps; clock-pin slew 36.7 ps at TT
power                        65.6 mW on the workload at TT (macros 33.1 mW), estimate
drc, lvs, routing            0 violations; DRC on 41 of 204 windows, 22,459 markers
                             in rules that stock blocks break too
mutants                      28 of 30, 18 of 20 in control logic
coverage                     lines 99.7%, branches 98.1%
goals                        die 18,923.7 um2 (goal 18,923 to 18,924)
============================ =======================================================

Worst setup path at SS (func)::

    slack +16.8 ps, core_clk
      from s_axis_tvalid
      to   u_stream_in.u_generator.q[22]$_SDFF_PP1_
        67.0 ps  _62863_/Y (AND2x2_ASAP7_75t_SL)
        55.7 ps  _62876_/Y (OA22x2_ASAP7_75t_R)
        50.4 ps  input116/Y (BUFx2_ASAP7_75t_L)
      data arrival 1169.0 ps

Worst hold path at FF::

    slack +13.7 ps, core_clk
      from scan_in[4]
      to   u_line_buffer.u_held.gen_group[2].group_q[87]$_DFF_P_
        18.3 ps  hold2898/Y (BUFx2_ASAP7_75t_R)
        12.0 ps  scan_in_4_port_buffer/Y (BUFx2_ASAP7_75t_L)
      data arrival 225.9 ps

Own checks on the routed database, all pass:

============================== ===============================================
Check                          Result
============================== ===============================================
``make clock_report``          insertion 326.3 ps, skew 61.1 ps at SS; clock-pin
(``CLOCK_STAGE=6_final``)      slew 36.4 ps at TT
``make scan-shift``            16 of 16 chains (350 or 351 flops, 668 in chain 15)
``make slvt-share``            3.61% SLVT
``make fourstate``             no control output unknown after reset
``slice_report``               1,776 registers, worst 0.000 um at 3_place,
                               4_cts, 5_route_routed, 5_route and 6_final
``check_floorplan`` (3_place)  pass, 5,927 of 5,927 flops on chains,
                               utilization after the swap 54.78%
``make cases-check``           the vectors equal the generator's
============================== ===============================================

Cells by kind on the routed database (``make cell-kinds``):

============== ======= ============== =======
Kind           Count   Flavor         Count
============== ======= ============== =======
flip-flops     5,927   RVT            43,024
clock gates    269     LVT            5,443
clock buffers  1,574   SLVT           1,817 (3.61%)
hold buffers   3,073
repair buffers 1,072
port buffers   189
logic          38,180 (with the six ECO buffers)
total          50,284
============== ======= ============== =======

.. image:: run07_routed.png

The drop maps (blue none, red 3%, worst point marked), VSS then VDD:

.. image:: run07_ir_vss.png

.. image:: run07_ir_vdd.png

What was not run here: the release bars (``--release``), which plant the
slow faults, and the hand-off views; both belong to the release run.
