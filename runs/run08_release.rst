=================================
Run 08: release 1.0, clean checkout
=================================

The release run, from a clean checkout in a folder of its own with an empty
``HOME`` and a fresh ``build/``: ``make final`` at commit a045fbc (synthesis
to GDS with the ECO stage), ``make handoff handoff-check``, then, with the
checkout moved to commit 81897ba (run records and runs/signoff.csv only),
``SIGNOFF_ARGS=--release make signoff``.

The flow repeated run 07 exactly at 8 threads: the same ECO edits (six slew
buffers, from the same 24 misses), and the same sign-off figures to the
last digit (setup +16.811 ps, hold +13.726 ps, 50,284 cells, 65.602 mW).

``make signoff`` summary::

    signoff            PASS     SIGNOFF PASS, 29 pass, 5 n/a
    fourstate          PASS     3463 core and 171 ring cycles judged
    scan-shift         PASS     16 passed, 0 failed
    slvt-share         PASS     3.61% of the cells
    clock_6_final      PASS     insertion 326.3, skew 61.1, slew 36.4 ps
    slice_3_place      PASS     worst 0.000 um, 0 of 1776 over 1.0 um
    slice_4_cts        PASS     worst 0.000 um, 0 of 1776 over 1.0 um
    slice_5_route_routed PASS   worst 0.000 um, 0 of 1776 over 1.0 um
    slice_5_route      PASS     worst 0.000 um, 0 of 1776 over 1.0 um
    slice_6_final      PASS     worst 0.000 um, 0 of 1776 over 1.0 um
    floorplan_3_place  PASS     0 items fail, 5927 of 5927 flops chained
    cases-check        PASS     0 of 18 files differ
    SIGN-OFF SUMMARY PASS: 12 rows

The release bars planted all ten faults (the eight own-check faults and
the two hand-off faults) and each was caught; record compared 19 figures
with runs/signoff.csv, all within bounds. Lock was not applicable there,
because the checkout stood apart from the locked limits; in the working
tree lock passes (run 07).

Hand-off check: the LEF against the DEF (size, 193 pins by layer and side,
obstructions on M1 to M8, none on M9) with 0 misses, and the Liberty models
against the routed block on 28 port arcs at each of SS, TT and FF with 0
misses (largest difference 0.1 ps). Mean ``core_clk`` arrival: 272.3 ps at
SS, 212.9 at TT, 180.6 at FF.

A first attempt to run the release with ``--release --record`` together
stopped at once: the command will not write the record in a release run.
