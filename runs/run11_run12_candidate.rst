=============================================
Runs 11 and 12: release 1.1 candidate, signed
=============================================

Run 11 is the flow of commit c22f2ba from placement on (the tree stage's
clock targets from run 10's routed gap, the reference register of the plain
SDC searched over all registers, the hand-off check by parts). Run 12 is the
ECO stage again on run 11's routed database, at commit e9f3b4c, with the
clock pad and the ECO fixes below, then ``make handoff handoff-check`` and
``SIGNOFF_ARGS=--record make signoff``, which wrote runs/signoff.csv.

Run 11
======

Run 11's whole sign-off ended SIGNOFF FAIL: the final netlist failed the
bench, equivalence to the synthesised netlist and to the RTL, and the
structure check (three undriven pins, three nets with two drivers), and so
power and IR could not run. The ECO stage had buffered three nets for slew
with every load of each named, and ``insert_buffer`` had then moved each
net's driver onto the new net and left the buffer's input open. The ECO now
buffers such a net whole, and stops if a new cell has an open input or a
net with other than one driver.

Its hand-off check found the mean ``core_clk`` arrival 18.3 ps early at SS
(254.0 against 272.3 ps): the tree stage had added no pad for its target.
A pad swept on the routed database (each corner timed alone on the hand-off
SPEF, the pad between the port and the buffer beside it) gave:

================================ ======== ======== ========
Pad                              SS       TT       FF
================================ ======== ======== ========
none (run 11)                    254.0    197.6    166.9
``BUFx4_ASAP7_75t_SL``           268.1    209.1    176.9
``BUFx12_ASAP7_75t_R``           277.1    214.0    179.2
``BUFx16f_ASAP7_75t_L``          271.5    210.6    177.5
``BUFx4_ASAP7_75t_L``            272.2    211.4    178.0
release 1.0                      272.3    212.9    180.6
================================ ======== ======== ========

``BUFx4_ASAP7_75t_L`` is the ECO stage's ``ECO_CLOCK_PAD``.

Run 12
======

``make signoff`` (sign-off command with ``--record`` and every own check)
passed all 12 rows::

    signoff            PASS     SIGNOFF PASS, 29 pass, 5 n/a
    fourstate          PASS     3463 core and 171 ring cycles judged
    scan-shift         PASS     16 passed, 0 failed
    slvt-share         PASS     4.02% of the cells
    clock_6_final      PASS     insertion 323.2, skew 67.7, slew 42.7 ps
    slice_3_place      PASS     worst 0.000 um, 0 of 1776 over 1.0 um
    slice_4_cts        PASS     worst 0.000 um, 0 of 1776 over 1.0 um
    slice_5_route_routed PASS   worst 0.000 um, 0 of 1776 over 1.0 um
    slice_5_route      PASS     worst 0.000 um, 0 of 1776 over 1.0 um
    slice_6_final      PASS     worst 0.000 um, 0 of 1776 over 1.0 um
    floorplan_3_place  PASS     0 items fail, 5927 of 5927 flops chained
    cases-check        PASS     0 of 18 files differ

The lock was judged (the working tree stands beside the locked files) and
passed: 0 of 25 locked files missing or changed. The faults that carry
``release = true`` run only with ``--release`` and were not run here.

Sign-off figures against release 1.0 (run 07):

=============================== ============ ============
Figure                          Release 1.0  Run 12
=============================== ============ ============
Power on the workload, TT       65.60 mW     60.14 mW
Logic (all but the macros)      32.52 mW     27.06 mW
Sign-off clock group            12.63 mW     7.58 mW
Sign-off sequential group       8.55 mW      8.57 mW
Sign-off combinational group    11.34 mW     10.91 mW
Leakage                         0.85 mW      0.82 mW
Setup slack, func SS            +16.8 ps     +8.5 ps
Setup slack, shift SS           +631 ps      +633 ps
Hold slack, FF                  +13.7 ps     +9.8 ps
Clock skew (sign-off)           57 ps        63 ps
Clock-pin slew, TT              36.7 ps      43.1 ps
Mean core_clk arrival, SS       272.3 ps     273.2 ps
Mean core_clk arrival, TT       212.9 ps     212.1 ps
Mean core_clk arrival, FF       180.6 ps     178.6 ps
Static IR drop, worst rail      1.78%        1.72%
Placed cells (sign-off)         50,284       48,065
Cell area                       6,889 um2    6,620 um2
SLVT share                      3.61%        4.02%
Hold buffers                    3,073        688
Clock buffers and inverters     1,631        1,664
=============================== ============ ============

The logic is 16.8% below release 1.0's, against the 10% asked. The
macros' 33.08 mW are unchanged. Power by group (``make breakdown``)::

    group                             cells   area_um2  internal switching   leakage     total  share
                                                              mW        mW        mW        mW      %
    macros                                6     3511.2    16.140     0.090     0.773    17.003  28.27
    macros, fixed power.macro_mw                                                        16.000  26.61
    clock buffers and inverters        1664      206.4     3.691     2.180     0.030     5.902   9.81
    clock gates (ICG)                   269       82.4     0.515     0.140     0.010     0.665   1.11
    flip-flop clock pins                                   1.979     0.000     0.000     1.979   3.29
    macro clock pins                                       0.078     0.000     0.000     0.078   0.13
    clock wires                                            0.000     1.018     0.000     1.018   1.69
    flip-flops without clock pins      5927     2160.9     5.464     1.122     0.002     6.587  10.95
    combinational logic               38118     3958.4     4.830     4.841     0.007     9.678  16.09
    hold buffers                        688       52.4     0.064     0.030     0.000     0.094   0.16
    port buffers                        189       13.9     0.019     0.041     0.000     0.060   0.10
    other repair buffers               1210      146.0     0.181     0.892     0.002     1.074   1.79
    taps and fill                     65535     6341.3     0.000     0.000     0.000     0.000   0.00
    total                            113606    16472.8    32.960    10.352     0.825    60.137 100.00

The clock buffers are about as many as before (1,664), but the 1,035 below
the gates are ``BUFx6f`` where they were ``BUFx12``: the clock buffers'
power fell from 10.98 to 5.90 mW. Hold buffers fell from 3,073 to 688,
scan links from 2,636 to 380. Setup and hold slack are lower than 1.0's
and met.

Hold margin, measured again (``make hold-compare``, flow estimate after the
tree minus sign-off at FF over the endpoints that repair brought near its
margin): registers p50 0.2, p95 1.6, p99 3.2, largest 13.7 ps (5,998
endpoints); SRAM inputs p95 7.1, largest 7.6 ps (51). The 99th percentile
stays under the 5 ps taken, so the 11 ps margin stands.

Hand-off check
==============

LEF against DEF 0 misses; Liberty against the block 30 ``func`` and 14
``shift`` arcs a corner with 0 misses; the plain SDCs in bare ``sta`` 0
misses at SS, TT and FF in both modes. Against release 1.0's views: pins
(191 shapes), supply straps and chain lengths equal; mean ``core_clk``
arrival +0.9, -0.8 and -2.0 ps at SS, TT and FF. The check fails on the
port arcs: 1,359 of 4,536 tables lie more than 10 ps from release 1.0's.

================= ================ ====== ====== ========
Port              Arc              Tables Over   Largest
================= ================ ====== ====== ========
``ring_out_data`` clock to output  192    91     +40.0 ps
``ring_in_data``  setup, hold      384    236    +37.2 ps
``scan_in``       setup, hold      384    148    +35.4 ps
``s_axis_tdata``  setup, hold      1536   376    +23.6 ps
``scan_out``      clock to output  192    33     +20.2 ps
``ring_clk``      clock tree       24     12     +23.1 ps
others                             1824   463
================= ================ ====== ====== ========

Every output transition table is within 10 ps. The misses come from the
port registers' own clock arrival: the new tree reaches each of them at
another point than release 1.0's did, up to 23 ps apart on ``ring_clk``,
and the hold buffers on the port paths differ with it. Holding the mean
does not hold each register. This is open.

.. image:: run12_routed.png

.. image:: run12_ir_vss.png
