=========================================
Run 10: the new clock tree, first routes
=========================================

Two routed runs of the release 1.1 flow, from release 1.0's synthesis and
floorplan: placement again (hold margins by class, the SRAMs' earlier
clock), the new tree (``BUFx6f`` root, ``BUFx4`` leaves, clusters of 32
within 50 um), the scan reorder, power recovery, routing and the ECO stage.
Both ran to GDS and ``make handoff handoff-check``; neither went to the
sign-off command, because the hand-off check found them no drop-in for
release 1.0. Commits b3df5a3 (10a) and fb3d276 (10b).

Tree stage (placement parasitics, ``make clock_report`` at 4_cts, power of
the clock network at TT on a uniform activity of 0.1, a comparison only):

=============================== ============ ============
Figure                          Release 1.0  10a
=============================== ============ ============
Insertion, late maximum, SS     350.8 ps     341.4 ps
Mean arrival, SS                316.3 ps     315.1 ps
Skew, SS                        57.8 ps      59.8 ps
SRAM pins from the mean         +0 to +15 ps -15 ps
Clock network power             13.8 mW      8.4 mW
Hold buffers after the tree     2,980        654
=============================== ============ ============

A first try of the pads, before 10a, put the ``core_clk`` pad at the
centroid of the root net's three loads, which moved the branches unevenly
(skew 101 ps, setup -33 ps at the tree stage); the pads have since gone
between each clock port and the buffer beside it. 10b added the same pad on
``ring_clk``.

Routed and extracted (``eco_find.tcl`` on the router's database, both
corners, flow SDC):

=============================== ============ ============
Figure                          10a          10b
=============================== ============ ============
Setup WNS before the ECO        +27.3 ps     +29.5 ps
Hold WNS before the ECO         -2.0 ps      -0.8 ps
Slew buffers added by the ECO   8            4
Setup WNS after the ECO         +27.4 ps     +28.1 ps
Hold WNS after the ECO          +10.3 ps     +3.5 ps
=============================== ============ ============

The first ECO of 10a stopped on ``estimate_parasitics -global_routing``
after ``global_route -start_incremental`` (EST-0005): the stage had never
repaired timing before. It now reads the extraction that ``eco_find.tcl``
wrote, and routes again the nets of resized cells as well as new ones.

Hand-off check against release 1.0's views:

* 10a: pins, straps and chain lengths equal; mean ``core_clk`` arrival
  -4.1 ps at SS, TT and FF; 3,306 of 4,536 arc tables more than 10 ps off.
  Power recovery had moved the port buffers from LVT to RVT (``input50``
  and ``output118`` became ``BUFx2_ASAP7_75t_R``), so output transitions at
  the largest loads rose by up to 145 ps, and the scan reorder had given
  every chain a new first and last flip-flop (``scan_in`` setup +56 ps at
  SS). Fix: the cells between the data ports and their registers are held
  in recovery, and the chains keep their first and last items.
* 10b: the port cells matched release 1.0's again, but the mean
  ``core_clk`` arrival read +14.6 ps at SS (286.9 ps), the ring's -7.0 ps,
  and 2,171 tables were off. The plain SDC's single reference register lay
  2.8 ps from the SS pick, over the check's 1 ps. Fix: the tree stage's
  target was set from 10b's gap between its estimate and the routed mean,
  and the plain SDC takes the register nearest every corner's pick among
  all registers.

The tree-stage estimate of the mean is no reliable guide for this tree:
10a and 10b had the same pad and the same estimate (293.8 ps) and routed
4.1 ps early and 14.6 ps late. What changed between them (held port
cells, kept chain ends, the ring pad) does not touch the ``core_clk`` tree,
and no cause was found. The pad is now sized on the routed block (run 11).
