===============================
potoroo-dnr integration notes
===============================

These notes are for the owner of the chip top level. The function and the
ports are given in the specification and in the interface document.

Placement and pins
==================

The block is a 3:2 rectangle (168.48 x 112.32 um at ``TAPS = 5``). Its pins
are placed for its neighbours:

* the stream input on the west edge, next to the phasor stage;
* the stream output on the east edge, toward the unwrap stage across the
  channel;
* the ring, both resets and ``ring_clk`` on the north edge;
* ``core_clk`` on the south edge, 6 um from the south-east corner, where the
  ISP cluster's clock spine ends;
* the scan ports on the south edge, west of ``core_clk``.

Signals use M1 to M7 inside the block. M8 and M9 carry the supply mesh, and
the M9 straps are the block's VDD and VSS pins, to be joined by the parent's
grid along their length.

Clocks and budgets
==================

=============== ============ ========================================
Clock           Period       Notes
=============== ============ ========================================
``core_clk``    1.0 ns       insertion at most 350 ps at SS, balanced
                             with the ISP neighbours
``ring_clk``    20 ns        asynchronous to ``core_clk``
both, shift     10 ns        scan shift mode
=============== ============ ========================================

Port budgets count from the mean clock arrival at the block's registers:
400 ps of input delay on ``s_axis_*`` and ``m_axis_tready``, 500 ps of
output delay on ``s_axis_tready`` and ``m_axis_*``, 10 ns each way on the
ring. The block expects ``BUFx2_ASAP7_75t_R`` drivers and 5 fF loads (10 fF
on ``m_axis_*`` and ``ring_out_*``).

Resets and start-up
===================

Both resets are active low and may be asserted asynchronously. Both clocks
must run while either reset is low. ``core_rst_n`` must stay low for at
least 4 ``core_clk`` cycles and ``ring_rst_n`` for at least 4 ``ring_clk``
cycles. At power-on ``core_rst_n`` must not be released before
``ring_rst_n`` has been low for its minimum length, because the core would
otherwise read configuration registers that the ring reset has not yet
defined.

After reset the block runs with its reset settings (a 512 x 960 stripe with
image borders on both sides). A new configuration is written over the ring
and committed with one write to ``CONTROL``; it applies from the next start
of frame.

Stripes
=======

A stripe is at most 512 columns wide. Neighbouring stripes of one image must
share two input columns at each seam, because an overlap side gives up one
column. A 1280-column image is sent, for example, as columns 0-511, 510-1021
and 1020-1279 with the outer sides marked as image borders.

Hand-off views
==============

The hand-off views are GDS, LEF, Liberty (slow, typical and fast), the final
netlist, SPEF and the SDC of each mode. They are built into ``build/`` and
are not committed. The flow's final stage writes the GDS, the netlist and the
database; the abstract views (LEF and one Liberty file for each corner, each
written in a session of its own) are still to be added to the flow. Figures
that rest on the SRAM macros' typical-only Liberty (derated by 10% at
sign-off) are estimates.
