=====================================
potoroo-dnr specification and plan
=====================================

potoroo-dnr is a joint bilateral denoiser for two-frequency iToF phasors.
It takes one pixel per cycle within a stripe line, forms a 3x3 window from
two rows of history held in six single-port SRAM macros, weights each tap by
range (the combined distance of both frequencies) and by position, and returns
the normalized I and Q of both frequencies. It is hardened as one flat ASAP7
block, ``potoroo_dnr``, at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The ports, the ring packet format and the register map are given in the
interface document (potoroo-dnr interface). This document gives the function
bit by bit, the pipeline, the configuration path, resets, clocking, scan, the
floorplan and the timing budget. The Python model in ``model/`` follows this
document exactly, and the RTL is compared with it bit for bit.

Formats and notation
====================

* Integers are two's complement where signed. ``>>`` is an arithmetic shift
  right, which rounds toward minus infinity. ``&`` is bitwise AND.
* ``clamp(v, lo, hi)`` is ``min(max(v, lo), hi)``.
* The block has two modulation frequencies, f0 and f1. Each pixel carries, for
  each frequency, ``I`` and ``Q`` (12-bit signed, -2048 to 2047) and the
  amplitude ``A`` (8-bit unsigned).
* ``TAPS`` is a parameter of the top level: 9 (full 3x3 window) or 5 (a cross
  of the center and its four orthogonal neighbours). No other value is
  supported.

Stripe geometry
===============

A frame is sent as vertical stripes of at most 512 columns, each stripe as one
AXI4-Stream frame. The geometry of a stripe is set over the ring:

* ``W``, the stripe's input width, 3 to 512 columns;
* ``H``, its height, 1 to 1024 rows;
* ``left_border`` and ``right_border``, set when that side of the stripe is a
  border of the image, clear when it is an overlap column shared with the
  neighbouring stripe.

Pixels arrive in raster order: row 0 column 0 first, ``s_axis_tuser`` on that
pixel, ``s_axis_tlast`` on column ``W-1`` of every row. Columns and rows below
are counted inside the stripe from 0.

The top and bottom of a stripe are always image borders. A side that is an
overlap column is context only: it is read into windows but gets no result.
A stripe therefore returns results for columns ``c_first`` to ``c_last`` of
every row 0 to ``H-1``:

* ``c_first`` is 0 with ``left_border`` set and 1 otherwise;
* ``c_last`` is ``W-1`` with ``right_border`` set and ``W-2`` otherwise.

Because an interior side gives up one column, two neighbouring stripes share
two input columns, not one. A 1280-column image is sent, for example, as
columns 0-511 (left border, returns 0-510), 510-1021 (returns 511-1020) and
1020-1279 (right border, returns 1021-1279). Every image column is then
returned exactly once. Stripes that share only one column leave that column
without a result, since neither stripe holds both of its neighbours.

Window and edge replication
===========================

The window of the result at column ``x``, row ``y`` holds the pixels at
``(clamp(x+dx, 0, W-1), clamp(y+dy, 0, H-1))`` for ``dx`` and ``dy`` in
{-1, 0, 1}. The clamp replicates the edge pixel at image borders only: at an
overlap side ``x`` never reaches column 0 or ``W-1``.

Taps are numbered in raster order of ``(dy, dx)``. With ``TAPS = 9`` tap ``t``
is at ``dy = t/3 - 1``, ``dx = t%3 - 1`` (tap 4 is the center). With
``TAPS = 5`` the taps are, in order, (-1, 0), (0, -1), (0, 0), (0, 1) and
(1, 0) as ``(dy, dx)``; tap 2 is the center.

Phase unit
==========

Each frequency's phase is found by CORDIC vectoring on its ``I`` and ``Q``.
The phase is a 10-bit unsigned fraction of a turn (1024 is one full turn).

1. Fold into the right half-plane. If ``I < 0``: ``x = -I``, ``y = -Q``,
   ``z = 32768``. Otherwise ``x = I``, ``y = Q``, ``z = 0``.
2. Scale: ``x = x * 4``, ``y = y * 4``. ``x`` and ``y`` are 16-bit signed and
   never overflow (the largest magnitude reached is under 19,100).
3. Twelve micro-rotations, ``i`` = 0 to 11. If ``y >= 0``:
   ``x' = x + (y >> i)``, ``y' = y - (x >> i)``, ``z' = z + T[i]``.
   Otherwise ``x' = x - (y >> i)``, ``y' = y + (x >> i)``, ``z' = z - T[i]``.
   ``z`` is 16-bit and wraps modulo 65536.
4. ``phase = ((z + 32) >> 6) & 1023``, with ``z`` taken as unsigned.

``T[i]`` is ``round(atan(2^-i) * 65536 / (2 pi))``:

==== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
i    0     1     2     3     4     5     6     7     8     9     10    11
==== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
T[i] 8192  4836  2555  1297  651   326   163   81    41    20    10    5
==== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

``I = Q = 0`` has no phase. It is not a special case: the rule above gives
phase 284.

Residue unwrapping
==================

The two phases ``p0`` and ``p1`` are combined into one 16-bit distance ``D``
that covers the unambiguous range of both frequencies together. The ring sets
the wrap ratio ``m0:m1`` (4-bit unsigned each, the number of f0 and f1 wraps
in the combined range), a 32-entry unwrap table ``U`` of 4-bit wrap counts and
a 16-bit ``scale``.

1. ``e = m1 * p0 - m0 * p1`` (signed).
2. ``n = (e + 512) >> 10``, the integer nearest ``e / 1024``.
3. ``k0 = U[n & 31]``, the number of whole f0 wraps.
4. ``r = k0 * 1024 + p0`` (14 bits).
5. ``D = ((r * scale) >> 10) & 65535``.

For coprime ``m0`` and ``m1``, ``n`` equals ``m0*k1 - m1*k0`` for the true
wrap counts, so software fills ``U[n & 31]`` with the ``k0`` of each reachable
``(k0, k1)`` and sets ``scale = round(65536 / m0)`` (65535 for ``m0 = 1``).
Only ``m0 + m1 - 1`` pairs ``(k0, k1)`` occur as the distance runs over
the range, so the reachable ``n`` are distinct modulo 32 for every coprime
pair of 4-bit counts, and one table serves any such ratio. Entries
that no pair reaches are don't-care for software, and are used as written.

``D`` is a position on a circle of 65536 steps, so the difference of two
distances below is taken modulo 65536.

Weight unit
===========

Each tap ``t`` of the window gets one 8-bit weight ``w[t]``, shared by both
frequencies. With ``c`` the center tap:

1. ``d = (D[t] - D[c]) & 65535``, read as 16-bit signed (-32768 to 32767).
   A neighbour across a wrap of either frequency, or of the combined range,
   therefore compares by its true short distance.
2. ``a = |d|`` (0 to 32768).
3. ``index = min(a >> shift, 15)``, with the 4-bit ``shift`` from the ring.
4. ``rw = R[index]``, 6-bit unsigned, from the 16-entry range table.
5. ``p = rw * S[t]``, with ``S[t]`` the 6-bit spatial weight of the tap.
6. ``w = (p + 8) >> 4`` (0 to 248).
7. ``w = 0`` when ``min(A0[t], A1[t]) < threshold`` (8-bit), the tap's lower
   amplitude.

The center tap takes ``R[0]`` since its ``d`` is 0, and it is tested against
the threshold like any other tap.

Accumulation and normalization
==============================

For each frequency ``f`` and each of I and Q:

* ``sum = sum over t of w[t] * value[t]`` (at most 24 bits signed);
* ``total = sum over t of w[t]`` (0 to 2232, 12 bits).

The result is the weighted mean rounded to nearest, ties away from zero, and
saturated to 12 bits:

* ``total = 0`` gives 0;
* otherwise ``q = floor((2*|sum| + total) / (2*total))``, the result is ``q``
  for ``sum >= 0`` and ``-q`` for ``sum < 0``, then clamped to -2048 to 2047.

``q`` is the exact quotient. A mean lies inside the range of its samples, so
the clamp is reached only as a guard: no input drives a result past 2047 or
below -2048.

In hardware the quotient is approximated and then corrected (see
`Reciprocal and correction`_). The correction makes it exact for every
``total`` from 1 to 2232 and every ``sum`` that the taps can produce, so the
model computes the exact quotient and nothing else.

Reciprocal and correction
-------------------------

This part is an implementation and is not visible at the pins. It is stated
so that the proof of exactness can be followed.

We divide by a normalized total, so that one 14-bit reciprocal serves every
total. The reciprocal unit (stages 16 to 18) is shared by both frequencies.
Each normalizer (stages 19 to 22) estimates the quotient with the reciprocal
and then corrects the estimate by one remainder comparison.

Reciprocal
~~~~~~~~~~

The total is first shifted left until bit 11 is set:

* ``shift`` is 11 minus the position of the highest set bit of ``total``, and
  11 for a total of 0;
* ``N = total << shift`` (12 bits) lies in 2048 to 4095, and is 0 only for a
  total of 0.

The reciprocal ``R`` approximates ``2^25 / N`` from below in two steps:

1. Seed (stage 16). ``i = N[10:5]`` selects ``r = round(2^21 / (2064 + 32*i))``
   and ``s = ceil(r^2 / 32)`` from a 64-entry table. Every ``r`` lies in 514
   to 1016.
2. Newton step (stages 17 and 18). ``R = (r * 2^17 - N * s) >> 12``. The
   product is reduced to two carry-save rows in stage 17 and added in
   stage 18.

Step 2 is the Newton step ``16 * r * (2 - N*r / 2^21)`` with ``r^2`` read
from the table, so that only one product lies between the seed and ``R``.
``N * r`` lies within ``2^21 +- 16384``. With ``x = N * r / 2^21``, the step
without rounding equals ``(2^25 / N) * (1 - (1 - x)^2)``, which is at most
``2^25 / N``. Rounding ``s`` up and the quotient down only lower ``R``, so
``R * N <= 2^25``. Over all 2048 values of ``N`` the error
``e = 2^25 - R*N`` lies between 114 and 7938, and ``R`` lies between 8193
and 16383.

==================== ===== ===================================================
Output (stage 18)    Bits  Value
==================== ===== ===================================================
``reciprocal``       13    ``R - 8192`` (bit 13 of ``R`` is always set)
``shift``            4     ``shift``
``total_norm``       12    ``N``
==================== ===== ===================================================

Estimate and correction
~~~~~~~~~~~~~~~~~~~~~~~

Each normalizer treats I and Q of its frequency alike. With
``M = |sum| << shift`` and ``u = M / N``, which equals ``|sum| / total``, the
exact quotient of the rule above is ``q = floor(u + 1/2)``.

* Stage 19 forms ``P = |sum| * R + 2^(24 - shift)`` as two carry-save rows.
* Stage 20 adds the rows and takes the estimate ``qe = P >> (25 - shift)``.
  It keeps the low 11 bits of ``qe`` and a flag for ``qe >= 2048``.
* Stage 21 forms ``2*M - (2*qe + 1) * N`` modulo 2^14 as three carry-save
  rows, from the low 11 bits of ``qe``.
* Stage 22 adds the rows, raises ``qe`` by one when bit 13 of the result is
  clear, and applies the sign and the saturation.

=============================== ===============================================
Condition                       Result
=============================== ===============================================
total is 0                      0
``qe >= 2048``                  2047 for ``sum >= 0`` and -2048 for ``sum < 0``
``2*M >= (2*qe + 1) * N``       ``qe + 1`` (at most 2047) or ``-(qe + 1)``
otherwise                       ``qe`` or ``-qe``
=============================== ===============================================

Proof of exactness
~~~~~~~~~~~~~~~~~~

The estimate is ``qe = floor(y)`` with
``y = P / 2^(25 - shift) = (M * R + 2^24) / 2^25``. Since
``M * R / 2^25 = u * (1 - e / 2^25)``, ::

    u + 1/2 - y  =  u * e / 2^25

We bound this term as follows:

* It is non-negative, so ``qe <= q``.
* If ``q <= 2049``, then ``u < 2049.5`` and the term is below
  ``2049.5 * 7938 / 2^25 < 0.49``. Then ``u + 1/2 - y < 1``, so
  ``qe >= q - 1``.
* If ``q >= 2049``, then ``u >= 2048.5``. ``y = u * (1 - e / 2^25) + 1/2``
  grows with ``u``, so ``y >= 2048.5 * (1 - 7938 / 2^25) + 1/2 > 2048`` and
  ``qe >= 2048``.

With ``qe >= 2048`` we have ``q >= 2048``, and the rule clamps to 2047 or
-2048, which is what the normalizer returns.

Otherwise ``qe <= 2047``, which excludes ``q >= 2049``, so ``q`` is ``qe`` or
``qe + 1``. The comparison ``2*M >= (2*qe + 1) * N`` is ``u + 1/2 >= qe + 1``,
which holds exactly when ``q = qe + 1``. The difference
``2*M - (2*qe + 1) * N = 2*N * (u + 1/2 - qe - 1)`` lies in ``[-2N, 2N)``,
inside +-8190, so its value modulo 2^14 read as a 14-bit signed number is
exact, and bit 13 is its sign. Since ``q <= 2048`` here, only the positive
result can reach the limit of 2047.

The normalizer therefore returns the exact rule for every 24-bit sum and
every total from 0 to 4095, for which ``P`` stays below 2^38. This covers
every sum that taps can produce, ``-2048 * total <= sum <= 2047 * total``.

Pipeline
========

One slot enters the pipeline per cycle. A slot is an accepted pixel, an
internal replica, or an empty (idle or stalled) cycle. The 24 stages are
counted from the register loaded by the accepting ``s_axis`` handshake
(stage 1) to the output register that drives ``m_axis`` (stage 24).

========= ================== ==================================================
Stages    Unit               Work
========= ================== ==================================================
1         stream in          port registers, loaded by the accepting handshake
2         stream in          column and row counters, slot, replica and idle
                             generation, CORDIC quadrant fold
3-8       phase              CORDIC vectoring per frequency, two micro-rotations
                             a stage, 10-bit phase
9-10      unwrap             residue unwrapping into the 16-bit distance
8-11      line buffer        even and odd SRAM read and write, read data
                             captured
11        window             3x3 window registers with edge replication
12-14     weight             distance difference, shift and clamp, range table,
                             spatial product, amplitude threshold
15        weight replicas    one copy of the weights in each frequency slice
16-18     accumulate         ``2 x TAPS`` multipliers per slice, adder trees
15-18     weight sum         sum of weights, reciprocal
19-22     normalize          product by the reciprocal, correction, rounding,
                             saturation
23        stream out         result selection and framing
24        stream out         output register
========= ================== ==================================================

The counts inside the table are a budget. The total of 24 is fixed.

Slots, replicas and idle cycles
-------------------------------

Each row of a stripe is a sequence of slots for columns 0 to ``W-1``. With
``right_border`` set, one replica slot for column ``W`` follows, which
completes the window of column ``W-1``. After row ``H-1`` the block makes one
flush row of its own: slots for columns 0 to ``W-1`` (and the replica when
``right_border`` is set) that carry no pixel and complete the windows of row
``H-1``. ``s_axis_tready`` is low in replica and flush slots.

A slot at column ``x`` reads the even macros when ``x`` is even and the odd
macros when ``x`` is odd, and writes the same macros one cycle later. Slots of
the flush row read but do not write, since they carry no pixel. Replica and
idle slots touch no macro. Two consecutive memory slots therefore must
not have the same column parity. When the last slot of a row is at an even
column and is not a replica (``W`` odd and ``right_border`` clear), one idle
cycle is inserted before the next row's column 0, and before the flush row.
This costs at most one cycle a row, between rows. A replica or idle slot
takes the first cycle that the pipeline advances after the row's last pixel
is accepted, whether or not the source offers the next pixel.

Latency
-------

A result's window is completed by the slot of its bottom-right pixel:
column ``x+1`` of row ``y+1``. With ``m_axis_tready`` high, the ``m_axis``
handshake of the result at ``(x, y)`` comes exactly 24 cycles after the
``s_axis`` handshake that accepted that pixel.

Where the completing pixel does not exist, the window is completed by an
internal slot, and the 24 cycles count from the cycle of that slot:

* at ``x = W-1`` with ``right_border`` set, the replica slot of row ``y+1``;
* in row ``H-1``, the flush row's slot at column ``x+1`` (or its replica).

The results of row ``H-1`` come one a cycle from the flush row, so they cannot
count from accepted pixels. Test benches report interior and border windows
apart.

Back-pressure
-------------

``m_axis_tready`` is registered at the east edge. The block's advance signal
is the registered ready, or an output skid buffer of two entries that is not
full. One registered advance enables every stage's clock gate, so a stall
holds the whole pipeline, and ``s_axis_tready`` is low in a stalled cycle.
The skid buffer is off the data path while it is empty, so latency is 24 with
``m_axis_tready`` high. It absorbs the cycle that the registered ready lags:
when ``m_axis_tready`` is low for one cycle with the skid buffer empty, the
pipeline does not stall and ``s_axis_tready`` stays high. The pipeline
stalls, and ``s_axis_tready`` is low, only in a cycle after one in which
``m_axis_tready`` was low while the output register, the skid buffer and the
result arriving from stage 23 came to three results. SRAM read data is captured in the cycle after the read
whether the pipeline advances or not, because the macro does not hold its
output.

Start of frame and drain
------------------------

After the last pixel of a stripe the block makes its flush row and then
waits until stages 1 to 24 and the skid buffer hold no slot of that stripe.
Only then does ``s_axis_tready`` rise again, so that the previous stripe's
last windows finish with their own settings. With ``m_axis_tready`` high,
``s_axis_tready`` is low for the last row's replica slot and the flush row's
slots (``W``, two more with a right image border, one more for an idle
cycle) and 26 more cycles. With or without back-pressure,
``s_axis_tready`` rises three cycles after the ``m_axis`` handshake of the
stripe's last result. In the first cycle that the block can accept a pixel:

* a pixel with ``s_axis_tuser`` set starts the next stripe, with the working
  settings of the last commit that the core has taken (see
  `Configuration path`_);
* a pixel without ``s_axis_tuser`` is accepted and discarded, and the block
  keeps waiting for a start of frame.

Framing errors
--------------

The geometry registers, not the stream's side-band bits, frame a stripe.
``s_axis_tlast`` and ``s_axis_tuser`` are only compared with that framing,
and a disagreement sets a sticky bit of ``STATUS`` that the ring can read and
clear (see the interface's framing-error status).

* An early, late or missing end of line has no effect on the results or on
  ``m_axis_tlast``. It sets ``eol_early`` (end of line on a column other than
  ``W - 1``) or ``eol_missing`` (no end of line on column ``W - 1``).
* ``s_axis_tuser`` is used only to start a stripe. Set on a pixel inside a
  stripe, it sets ``sof_mid``, and the pixel is taken as the next pixel of the
  current stripe.
* A stripe that is sent shorter than ``W x H`` is completed by the first
  pixels of the next one, and the block falls back into step at the first
  start of frame that arrives while it is waiting for one. The next stripe's
  start pixel then sets ``sof_mid``.

The comparison is made one cycle after the pixel is taken, from registered
copies of the two bits, so it adds no logic to the port's input paths. Each
kind of event crosses into ``ring_clk`` by its own four-phase request and
acknowledge handshake (``dnr_event_sync``), whose two levels each pass a
``dnr_sync``. An event that comes during a handshake is held and starts the
next one, so none is lost. The ring reads a bit set at most four
``ring_clk`` cycles and one ``core_clk`` cycle after the pixel. An event that
comes within 17 ``ring_clk`` cycles of an earlier event of its kind may be
held until that handshake is over, and then reads set at most 12
``ring_clk`` and 8 ``core_clk`` cycles after its pixel.

Output framing
--------------

Results leave in raster order of ``(x, y)``. ``m_axis_tdata`` is
``{Q1, I1, Q0, I0}``, 12 bits each. ``m_axis_tuser`` marks the result at
``(c_first, 0)`` and ``m_axis_tlast`` the result at ``c_last`` of every row.

Configuration path
==================

Tables, threshold, shift, wrap ratio, unwrap table, scale and geometry are
written over the ring into shadow registers in the ``ring_clk`` domain. A
write to the commit bit copies the whole shadow set into the transfer
registers and sets the request flag. The request crosses to ``core_clk``
through a two-stage synchronizer. While the core waits for a start of frame
with its pipeline drained, it copies the transfer registers into its working
registers in the first cycle that it sees the synchronized request set and
its acknowledge clear, and sets its acknowledge. A start-of-frame pixel
accepted in that same cycle already runs with the new settings. The acknowledge crosses back through a two-stage
synchronizer, the ring side clears the request, and the core clears the
acknowledge when it sees the request fall.

The transfer registers change only on a commit, and a commit is taken only
while the handshake is idle, so they are stable whenever the core can read
them. The pending status bit is the request flag OR the synchronized
acknowledge, and a commit while it is set is refused and sets the sticky
commit error bit. A stripe therefore runs wholly with the settings of one
commit. Which stripe a commit first applies to depends on the synchronizers
when the commit lands within a few cycles of a start of frame.

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous at the
pins. Each passes a two-stage synchronizer of plain flip-flops in its own
domain, and every other register is reset synchronously. Both clocks must run
while either reset is asserted. Either clock may stop while neither reset is
asserted; a crossing in flight completes when it runs again. The internal reset of a domain is asserted
from the second or third rising edge of its clock after its pin falls until
the second or third rising edge after the pin rises. The port handshake
outputs of the domain come from registers, so they fall one edge later: from
the fourth rising edge after the pin falls at the latest, they stay low until
at least the third rising edge after the pin rises.

Each clock gate is enabled while its domain's internal reset is asserted, so
that a stalled pipeline still resets.

===================== ===================== =====================================
Reset                 Minimum low time      What it clears
===================== ===================== =====================================
``core_rst_n``        4 ``core_clk`` cycles stage valid bits, counters, skid
                                            buffer, working registers (to their
                                            reset values) and acknowledge
``ring_rst_n``        4 ``ring_clk`` cycles ring node, shadow registers, request,
                                            status bits and acknowledge
                                            synchronizer
===================== ===================== =====================================

The minimum low time covers the synchronizer and one cycle of internal reset.
Nothing else needs to drain, because every reset register of the domain is
cleared in one cycle with its clock gate forced on. There are two exceptions.
The transfer registers are not reset, and their clock gates are not opened by
the ring reset, so that they hold through it. The core's request
synchronizer is not reset either: it follows the ring's request through a
core reset, so that a pending commit is already seen in the first cycle
after the reset ends, before the first pixel can be accepted.

A reset of one domain alone:

* Core reset. ``s_axis_tready`` and ``m_axis_tvalid`` are low while the core
  is in reset, and any stripe in flight is lost. The working registers return
  to their reset values. A commit that the ring still holds as pending is
  seen again after the reset and applied at the next start of frame; a commit
  whose acknowledge was lost by the reset is applied again, with the same
  transfer registers, which is harmless.
* Ring reset. ``ring_out_valid`` is low and ring input is ignored while the
  ring domain is in reset. The shadow registers return to their reset values,
  and the request and the status bits are cleared. The transfer registers are
  not reset, so a core copy that still sees the old request in the
  synchronizer reads stable values. The core's working registers and any
  stripe in flight are not affected.

After reset the working registers hold their reset values, so the block can
run a stripe without a commit.

At power-on the request flag and the transfer registers hold no defined
value until the ring reset has acted. ``core_rst_n`` must therefore not be
released before ``ring_rst_n`` has been low for its minimum length, or the
core can copy undefined transfer registers into its working registers.

Clocks and clock gating
=======================

``core_clk`` (1.0 ns) clocks the pipeline and the core half of the
configuration path. ``ring_clk`` (20 ns) is asynchronous to it and clocks the
ring node and the shadow registers. Every crossing is a two-stage
synchronizer of a level (request, acknowledge, reset) or data held stable
under such a level (the transfer registers).

Clock gates are instantiated in the RTL through ``dnr_clock_gate``
(``ICGx4_ASAP7_75t_R`` or stronger), one for each register group of a stage,
with at most 32 flip-flops behind a gate. The enable is the advance signal
(or the group's own load condition) OR the domain's internal reset, and the
test enable is ``scan_en``. The flow swaps every gate for its SLVT twin
before the clock tree is built (see `Clock insertion`_).

Scan
====

Every flip-flop is a scan flip-flop in the final netlist. The RTL carries
``scan_en``, ``scan_in[15:0]`` and ``scan_out[15:0]`` (tied low), and the flow
swaps each flip-flop for ``SDFHx1`` after the floorplan and stitches 16
chains by location after global placement. Chains 0 to 13 hold the
``core_clk`` domain and chains 14 and 15 the ``ring_clk`` domain, as the
chain table ``constraints/scan_chains.tsv`` gives. No chain ends on the
first stage of a synchronizer. ``SDFHx1`` has only ``QN``, so each link
inverts. In shift mode both clocks run at 100 MHz.

Floorplan
=========

The block is one flat ASAP7 layout with the six line-buffer macros in two
rows, one along the north core edge and one along the south core edge. The
logic that feeds the macros sits in a strip to their west, and the window,
weight, slice, normalization and output logic fills the region to their east.
The flow derives every size below from the synthesized netlist, so the figures
move with the RTL. They are given here for the default build (``TAPS = 5``,
5,900 flip-flops), from the flow run of variant ``base``.

Size
----

We sized the core for 54% utilization, counted after the scan swap as
standard cells plus macros over the core area. Taps and endcaps are not
counted. The outline was derived once, from the netlist of the RTL freeze
commit, and is fixed from then on: the flow's configuration carries the die
and core as figures, and the floorplan only reports the utilization that
the netlist leaves of them. A cell added later (a port buffer, a closure fix)
can no longer move the die.

=========================================== ============
Item                                        Area (um2)
=========================================== ============
Standard cells after synthesis              5,735
Scan swap (5,900 DFFHQN to SDFHx1)          430
Macros (4 x 16.72 x 42, 2 x 8.36 x 42)      3,511
Total                                       9,676
Core needed at 54%                          17,919
=========================================== ============

The die is 3:2, wider than tall, with a 2.16 um margin (8 rows) between die
and core on every side. Solving ``(1.5 h - 4.32)(h - 4.32) = 17,919`` gives
``h = 112.9`` um. Both sides are kept on a 1.08 um grid (4 rows, 20 sites),
which gives:

=============================== ====================================
Die                             168.48 x 112.32 um (18,923.7 um2)
Core                            164.16 x 108.00 um (400 rows), from
                                (2.16, 2.16) to (166.32, 110.16)
Utilization after the scan swap 54.6% at freeze; the floorplan check
                                holds it within 52% to 56%
=============================== ====================================

The synthesis buffers are removed before the floorplan, because the
floorplan stage removes them anyway. Taps, repair buffers and the clock tree
come on top of the 54%: after placement the cells, taps and macros cover 57%
of the core.

Macros
------

The macro pins are all on one vertical edge on M4. Every macro is turned so
that its pins face east, toward the logic that reads it, and only the four
orientations without a 90 degree turn are used. The rows sit at the core
edges, because rows shorter than 14 um between a macro and the core edge would
get no taps. The north row is 24 nm below the edge. Turned R180 against the
edge, its pins would fall half a pitch off the M4 tracks (0.012 um offset,
0.048 um pitch), and the router left shorts to the macros' M4 obstruction
there that it could not clear.

================= ================ ===== ================ ===========
Macro             Master           Row   Lower left (um)  Orientation
================= ================ ===== ================ ===========
u_sram_f0_even    fakeram_256x64   north (30.19, 68.14)   R180
u_sram_f0_odd     fakeram_256x64   north (56.92, 68.14)   R180
u_sram_dist_even  fakeram7_256x32  north (83.65, 68.14)   R180
u_sram_f1_even    fakeram_256x64   south (30.19, 2.16)    MY
u_sram_f1_odd     fakeram_256x64   south (56.92, 2.16)    MY
u_sram_dist_odd   fakeram7_256x32  south (83.65, 2.16)    MY
================= ================ ===== ================ ===========

All six are inside ``u_line_buffer`` (instance ``u_macro`` of each wrapper).
The x positions follow from these widths, west to east:

* a 28 um strip west of the macros for ``u_stream_in``, ``u_phase`` and
  ``u_unwrap``;
* each macro, followed by a 10 um pin-escape channel;
* the logic region from x = 102.0 um to the east core edge.

Each channel holds the routes out of the macro's 139 (64 bit) or 75 (32 bit)
pins and the hold buffers on its inputs. The channels carry
soft placement blockages, so that global placement does not fill them and
legalization and hold repair still can. Rows are cut 2 um around every macro,
which keeps cells out of the halo. The band between the two macro rows (about
24 um high) is open to logic.

Slice registers
---------------

The window and accumulate registers of each frequency are placed by script
before global placement and kept FIRM, so that the multipliers and adder
trees of a slice are built around a fixed register array:

* ``u_window_f0`` and ``u_slice_f0`` in the north half, centered at three
  quarters of the core height, ``u_window_f1`` and ``u_slice_f1`` mirrored in
  the south half;
* each word on one row, its bits in columns with bit 0 at the west, a free
  row between words for logic;
* the weight replica (``u_stage15``, one 13-bit word of Booth digits for each
  tap) in the 13 columns at the west end of its slice, beside the words of the
  same taps;
* the window words and the words of stages 16 to 18 in 24 columns east of
  them.

At 5 taps the left window column holds only its middle row, one word, and an
array is 36 words (72 rows, 19.4 um) by 37 columns at a 1.62 um pitch
(60 um). A word keeps its row when synthesis has removed some of its constant
bits. Each clock gate of these registers sits in the free row beside the
middle of its flip-flops. After detailed placement every one of these
flip-flops and clock gates (1,708 and 68) must be within 1 um of its site,
and the flow stops otherwise.

Pins
----

Pins are placed by script on the routing tracks, bus bits in order.

====== ===== ================================================ ==================
Edge   Layer Ports                                            Span (um)
====== ===== ================================================ ==================
west   M4    ``s_axis_tdata[0:63]``, ``s_axis_tuser``,        y = 22.5 to 89.9 
             ``s_axis_tlast``, ``s_axis_tvalid``,
             ``s_axis_tready``
east   M4    ``m_axis_tdata[0:47]``, ``m_axis_tuser``,        y = 28.1 to 84.2 
             ``m_axis_tlast``, ``m_axis_tvalid``,
             ``m_axis_tready``
north  M5    ``core_rst_n``, ``ring_rst_n``, ``ring_clk``,    x = 106.0 to 160.5
             ``ring_in_valid``, ``ring_in_data[0:15]``,
             ``ring_out_valid``, ``ring_out_data[0:15]``
south  M5    ``scan_en``, then ``scan_in[i]`` and             x = 4.0 to 154.5 
             ``scan_out[i]`` in pairs, i = 0 to 15
south  M5    ``core_clk``                                     x = 162.5
====== ===== ================================================ ==================

The scan pairs run west to east in chain order, so that each chain, stitched
in a vertical strip of the die, starts and ends above its own pins.
``core_clk`` is 6 um from the south-east corner, east of every scan pin.

Power grid
----------

Signals are routed on M1 to M7. M8 and M9 carry only the supply mesh, whose M9
straps are the block's VDD and VSS pins. The parent feeds each M9 strap at
its two ends and its middle (y = 3.00, 56.16 and 109.30 um), which is how the
drop analysis places its sources.

====== =========== ========= ========== ======================================
Layer  Direction   Width     Pitch      Use
====== =========== ========= ========== ======================================
M1, M2 horizontal  0.018 um  0.54 um    rails on the cell rows
M5     vertical    0.12 um   5.4 um     core straps, cut at the macro halos
M5     vertical    0.12 um   2.16 um    macro straps, 7 a net on a 256x64 and
                                        4 on a 256x32
M6     horizontal  0.288 um  5.4 um     straps
M7     vertical    0.544 um  10.8 um    straps
M8     horizontal  1.6 um    10.8 um    mesh
M9     vertical    1.6 um    21.6 um    mesh and block pins
====== =========== ========= ========== ======================================

Each pitch holds one VDD and one VSS strap. The macros block M1 to M4 only.
Two vias need an explicit cut pitch, because pdngen's default arrays break
the deck: M6 to M7 uses ``{0.34 0.08}`` and M8 to M9 uses 0.114. The platform
gives M8 and M9 no resistance, so the flow sets 8.4e-3 and 8.9e-3 (the
extraction rules' figures) with ``set_layer_rc`` before any drop analysis.

The static drop limit is 3% on each rail. The sign-off analysis runs at
0.7 V with the workload's power, so 3% is 21 mV.

Currents
~~~~~~~~

=============== ========== ============ ============ ============= ===========
Macro           Locked     Current at   Workload     Current at    Supply pins
                power      0.63 V       power        0.7 V         a net
=============== ========== ============ ============ ============= ===========
256x64 (f0, f1) 3 mW       4.8 mA       5.85 mW      8.4 mA        28 on M4
256x32 (dist)   2 mW       3.2 mA       4.84 mW      6.9 mA        28 on M4
=============== ========== ============ ============ ============= ===========

The workload figures are sign-off's power analysis of run 05, and the grid is
sized for them, the larger pair. The six macros take about half of the
block's 65 mW.

The core pitch gave each macro too few M5 straps. A 256x32 is 8.36 um wide,
and only one strap a net crossed its pins: the VDD strap at its west edge
overlapped the pin ends and got no vias (110 PDN-0110 warnings a macro).
Its 6.9 mA then passed eight M5 to M6 crossings of two cuts each (0.74 ohm,
5 mV) and one 0.12 um strap (2.3 mV).

Macro grids
~~~~~~~~~~~

pdn.tcl queries every macro instance and gives it a grid of its own, with as
many M5 straps a net as fit at a 2.16 um pitch inside the pins' span:
``int((width - 1.8) / 2.16) + 1``, which is 7 on a 256x64 and 4 on a 256x32.
Each strap crosses all 28 pins of its net. The core straps stop at the 2 um
halo, and the pin-escape channels east of the macros keep the core grid.
Expected drop below M7 at a macro, with 11.8 ohm a V4 or V5 cut and 8.2 ohm
a V6 cut:

=============================== ============= =============
Path                            256x64        256x32
=============================== ============= =============
V4, pins to straps              0.25 mV       0.36 mV
M5 straps between M6 crossings  0.4 mV        0.6 mV
V5, M5 to M6                    0.9 mV        1.3 mV
M6 to the nearest M7 strap      1.2 mV        3.0 mV
V6, M6 to M7                    1.0 mV        1.2 mV
Sum                             3.7 mV        6.4 mV
=============================== ============= =============

Global mesh
~~~~~~~~~~~

The rest of the drop lay in the mesh above M7. With M8 at a 21.6 um pitch
the nearest M8 strap of a net was up to 17.5 um from a supply point along
the M9 strap, and one M9 segment next to a bottom point carried 7.2 mA. M8 is
free of signals, so its pitch is halved to 10.8 um: every supply point now
has an M8 strap of its net within 5.4 um, and each point spreads over twice
as many M7 straps. The M9 straps, which are the block's pins and the
parent's connection, are unchanged.

We compared the candidates with an OpenROAD drop analysis of run 05's routed
database (scripts/ir_explore.tcl), with the grid rebuilt by each candidate
script, sign-off's per-instance workload power of run 05, sign-off's layer
resistances and the same supply points. On the unchanged grid it reads what
sign-off read, 3.30% and 3.14%.

=================================== =========== ===========
Grid                                VSS         VDD
=================================== =========== ===========
Run 05 (core pitch, M8 21.6 um)     3.30%       3.14%
Macro straps at 1.08 um, M8 21.6    3.03%       3.09%
Macro grids as built, M8 10.8       1.82%       2.00%
Macro grids as built, M8 5.4        1.42%       2.25%
=================================== =========== ===========

The macro straps alone gain little, because most of the drop lay above M7.
We keep M8 at 10.8 um, where the two rails come out alike, for a planned
drop of 2.0% at most, a margin of 1.0 point under the limit.

Scan chains
-----------

After the floorplan every DFFHQN flip-flop is rebuilt as an ``SDFHx1`` with
the same name and connections (``scan_replace`` crashes on this kit). After
global placement the flow stitches 16 chains by location. Each chain's clock
comes from one table, ``constraints/scan_chains.tsv``, which the stitch, the
reorder, the constraints, the floorplan check, the scan-shift bench and the
hand-off check all read:

* chains 0 to 13 hold the ``core_clk`` flip-flops, spare flip-flops
  included, cut into 14 vertical strips of equal count, each walked north on
  its west half and back south on its east half;
* chains 14 and 15 hold the ``ring_clk`` flip-flops (``u_ring_node``, the
  ring half of ``u_config``, ``u_ring_reset_sync`` and the ring spares), cut
  into a west and an east half of equal count;
* the first stage of each synchronizer is followed by its own second stage,
  so that no chain ends on it. A pair that would make a strip one too long
  waits for the next strip, and the next single flip-flop takes its place.

=============== ======== =========== =========== ===========
Chains          Clock    Release 1.1 Release 1.2 Ports
=============== ======== =========== =========== ===========
0 to 13         core_clk 350 or 351  378 or 379  pairs 0-13
14              ring_clk 350         336         pair 14
15              ring_clk 668         336         pair 15
=============== ======== =========== =========== ===========

In release 1.1 chain 14 was a ``core_clk`` chain and chain 15 held every
``ring_clk`` flip-flop, so a load took 668 shift cycles. Now the longest chain
is the ``core_clk`` count divided by 14, rounded up (5,303 flip-flops, 379
cycles). The pins did not move: pair 14 is now timed to ``ring_clk``.
``SDFHx1`` has only ``QN``, so every link inverts.

Once the clock tree is built, each chain is put in a new order within itself
(``flow/scan_reorder.tcl``), so that consecutive flip-flops share a clock
leaf wherever the placement allows and links are short otherwise. A link
between two leaves sees their skew, and in release 1.0 such links took 2,636
of the 3,073 hold buffers. The reorder keeps every chain's members, its
exact length and its ports, and keeps each synchronizer's first stage
followed by its second. Each chain's first and last item keep their place
and their links to the ports, buffers included, so that the scan ports'
timing stays as stitched. It removes the buffers that sat only on the old
links before hold repair and writes ``scan_chains.txt`` again, and the tree
stage compares that listing with the placement's.

Placement buffers the ports before the chains exist, so the stitch gives each
``scan_in`` and ``scan_out`` port its own ``BUFx2`` beside the pin, and takes
``scan_en`` from behind its port buffer. Every port that switches then meets
one buffer, and a chain's last flip-flop no longer drives the port on the
net of its functional loads. This happens in the placement stage, before
timing repair, so hold repair sees the buffered scan links.

Spare cells
-----------

The base layers carry spare cells, so that a later change of function can be
made in the metal layers alone. They stand in groups on a regular grid over
the core, and every group is placed and fixed by ``flow/spares.tcl`` right
after global placement, before the chains are stitched. Every later stage
works around them.

The grid divides the core (164.16 x 108 um) into 8 columns and 6 rows of
20.52 x 18 um, and puts one group at the centre of each cell. No point of a
cell is then more than 13.6 um from its centre (half the diagonal). A centre
that falls on a macro or its 2 um halo moves to the nearest free run of
sites in the nearby rows, which sends the groups of the macro columns
into the west strip and into the pin channels east of each macro (x = 48.9,
75.6 and 94.0 um). A logic cell in a channel then has a group in the same
channel. The search treats taps, slice registers and their clock gates as
obstacles, and the placed logic is legalized around the groups. Their
required distance is 15 um from every placed logic cell to its nearest
group, which the spare check measures at every stage.

Each group stands in one row, 5.24 um wide (97 sites), and holds:

=============== ===== ==========================================================
Cell            Count Use
=============== ===== ==========================================================
``TIELOx1`` R   1     ties every spare input of the group low
``SDFHx1`` R    1     a register; with a mux from the same or the next group, a
                      register with an enable made in data
``INVx1`` L     2     polarity (``SDFHx1`` has only ``QN``), a mux select
``NAND2x1`` L   2     glue, a 2:1 mux from three gates
``NOR2x1`` L    2     glue
``AOI22x1`` L   1     a four-input AND-OR term, or a 2:1 mux bit with an inverter
``OAI22x1`` L   1     the dual term
``XOR2x1`` L    1     a parity or compare bit
``BUFx4`` L     1     drives a net of 50 um
=============== ===== ==========================================================

The combinational spares are LVT, the flavor of most of the logic, so that
a spare on a 1 ns path is as fast as the cells around it. The flip-flop and
the tie cell are RVT like every other flip-flop and tie in the block. No
spare is SLVT, which would raise leakage and the SLVT share for cells that
do nothing.

The 48 groups hold 576 cells and 67.9 um2, about 1% of the 6,620 um2 of logic
cells of release 1.1. The spare check reports the measured share on every
stage, and fails outside 0.5% to 1.5%.

Every spare instance's name begins with ``spare`` (``spare_g07_nand1``). All
inputs are tied to the group's own ``TIELOx1``, and all outputs are open.
The combinational spares, the tie cells and the tie nets are dont_touch, so
no repair can size, move, buffer or remove them.

The spare flip-flop is the exception. Its clock pin is on its domain's
ungated clock net, so the tree builder gives it a leaf of its own, and it
sits on a scan chain of that clock. A group takes a ``ring_clk`` flip-flop
when most of the flip-flops nearest to it are ``ring_clk`` ones (4 groups
in the north-east). Almost every register of the block is behind a clock
gate (5,901 of 5,927), so a spare clocked from the nearest leaf would capture
only when that gate opens, and could not serve a register that must load
during a stall. An ECO that takes a spare flip-flop rewires only its data
pins, and finds it clocked, balanced and scan-tested. These 48 flip-flops
and the 26 free-running ones of the RTL are the only ungated flip-flops of
the block, and the power table lists the clock load that they add. The
spare flip-flops are fixed but not dont_touch, because the tree builder
cannot connect a dont_touch clock pin.

Timing budget
=============

The block is signed off at SS (0.63 V, 100 C) in two modes, func and shift,
each with its own SDC. A third SDC, used only by the flow, times func with
``scan_en`` left free. All three share the same clock, port and crossing
files. Times in the SDC are in ps and loads in fF.

Clocks
------

``core_clk`` and ``ring_clk`` are asynchronous. No clock groups or blanket
false paths are set between them: every crossing has its own bound (see
`Crossings`_), and any other path between the clocks is timed as if they
were related, so that it shows up.

====== ========== ========== ================= ================
Mode   Clock      Period     Setup uncertainty Hold uncertainty
====== ========== ========== ================= ================
func   core_clk   1.0 ns     30 ps             10 ps
func   ring_clk   20 ns      600 ps            10 ps
shift  both       10 ns      300 ps            10 ps
====== ========== ========== ================= ================

Cells and nets are derated by 5% early and late. The SRAM macros have only a
typical view, so their cells are derated by 10%.

Stage budget
------------

A pipeline stage is one ``core_clk`` period from a scan flip-flop to the
next. With RVT ``SDFHx1`` flip-flops at SS and the tree's skew held to 30 ps,
the logic of a stage gets:

====================================== =========
Item                                   ps
====================================== =========
Period                                 1000
Setup uncertainty                      -30
Clock skew allowance                   -30
``SDFHx1`` clock to ``QN`` (3 fF)      -95
``SDFHx1`` setup on ``D``              -40
Logic and wires, after the 5% derate   805
Logic and wires, library delay         765
====================================== =========

Stages that touch the SRAMs or the pins have less:

* SRAM read: the macro's clock to ``rd_out`` is 218 ps, 240 ps derated,
  which leaves about 660 ps from the east-facing pins to the capture
  register;
* SRAM write: the macro needs 50 ps of setup on every input, which leaves
  about 795 ps from the launching flip-flop;
* stage 1 and the ``m_axis_tready`` register: 570 ps from the pin (see
  `Port budgets`_), so these inputs go straight into registers;
* stage 24: 470 ps from the clock to the ``m_axis`` pins, so the output
  registers drive the pins with no logic between.

The SRAM inputs also need 50 ps of hold at every corner. The flow repairs
hold at both corners with a 20 ps margin over the 10 ps uncertainty, once
after placement and again after the clock tree.

Port budgets
------------

Port delays are counted from the mean clock arrival at the registers. Before
the clock tree that is the ideal clock edge. Once the tree is built, the SDC
is read again and each delay takes the register nearest the mean as its
reference pin. Every input is driven by a ``BUFx2_ASAP7_75t_R``.

=================================== ======== ============ ============ ====== ========
Ports                               Clock    Input        Output       Load   Inside
=================================== ======== ============ ============ ====== ========
``s_axis_*`` inputs, m_axis_tready  core_clk 400 / 0 ps                       570 ps
``s_axis_tready``                   core_clk              500 / 0 ps   5 fF   470 ps
``m_axis_*`` outputs                core_clk              500 / 0 ps   10 fF  470 ps
``ring_in_*``                       ring_clk 10 / 0 ns                        9.4 ns
``ring_out_*``                      ring_clk              10 / 0 ns    10 fF  9.4 ns
``scan_in``, ``scan_out`` 0 to 13   core_clk 400 / 0 ps   500 / 0 ps   5 fF
``scan_in``, ``scan_out`` 14, 15    ring_clk 10 / 0 ns    10 / 0 ns    5 fF
every port in shift                 own      4 / 0 ns     5 / 0 ns     5 fF   5.7 ns
=================================== ======== ============ ============ ====== ========

Delays are given as maximum / minimum. "Inside" is what is left within the
block for the worst setup check on an input, after the uncertainty (4.7 ns
for an output in shift). The scan ports carry
no function in func, where ``scan_en`` is held low, and are given the budgets
of their chain's clock. In shift every port has the same budget, and
``scan_en`` is timed to both clocks' flip-flops and to every clock gate's test
enable.

In the flow SDC ``scan_en`` is not held. It is given the shift budget (4 ns
into a 10 ns period) by a multicycle path of 10 core cycles for setup, with
hold at the launch edge. This is exact for its use: ``scan_en`` is low
throughout func and changes only between shift and capture, at least one
shift period apart. The flow thus builds the ``scan_en`` tree and repairs
hold on every scan link and every test enable.

Crossings
---------

Each crossing and asynchronous input is bounded by ``set_max_delay 1000
-ignore_clock_latency`` (one ``core_clk`` period) and has no hold check.

======================== ======================== ====================================
From                     To (first stage of)      Why a bound is enough
======================== ======================== ====================================
``core_rst_n`` pin       ``u_core_reset_sync``    asynchronous pin into a two-flop
                                                  synchronizer
``ring_rst_n`` pin       ``u_ring_reset_sync``    as above
``ring_clk`` registers   ``u_request_sync``       the request is a level, caught by a
                                                  two-flop synchronizer
``core_clk`` registers   ``u_acknowledge_sync``   as above, for the acknowledge
``core_clk`` registers   each ``u_event``'s       the framing-error request is a
                         ``u_request_sync``       level, caught by a two-flop
                                                  synchronizer
``ring_clk`` registers   each ``u_event``'s       as above, for its acknowledge
                         ``u_acknowledge_sync``
transfer registers       working registers (not   stable whenever the core copies
                         a synchronizer)          them, two synchronizer cycles after
                                                  the request
======================== ======================== ====================================

The exceptions name the flip-flops' ``D`` and ``CLK`` pins, not the cells,
because ``write_sdc`` drops a list of cells after ``-to``.

Clock insertion
---------------

The ``core_clk`` tree is built from SLVT ``BUFx6f`` and ``BUFx4``, with the
clock wires estimated on M5 and every clock gate swapped to its SLVT twin
before the tree. Each gate heads a small tree of its own, and the tree above
the gates is balanced against the few ungated flip-flops with delay buffers.
Release 1.0 built the tree from ``BUFx12``, ``BUFx8`` and ``BUFx4``; the
change and its reasons are given in `Clock tree sizes`_. The budget at SS is:

* an insertion delay of at most 350 ps from the ``core_clk`` edge to every
  register and SRAM clock pin, counted as the late arrival, so it includes
  the 5% derate and the ``BUFx2`` that the SDC puts on the pin;
* a skew of at most 80 ps over all those pins;
* the SRAM clock pins within 30 ps of the registers' mean arrival, so that
  the SRAM hold buffers are not spent on tree skew (the flow aims them
  20 ps early, see `Hold margins`_);
* a clock pin slew of at most 60 ps at TT, sign-off's limit for ASAP7.

Because the port delays follow the mean arrival, the insertion delay itself
does not shorten the port budgets. The ``ring_clk`` tree is built the same
way and has no insertion or skew limit of its own.

The flow adds three steps of its own around the tree builder:

* The SRAM clock pins are taken off ``core_clk`` before the tree, because the
  builder would put them on a macro tree of their own. After the tree each
  SRAM gets its own ``BUFx6f`` beside its pin, fed from the point of the
  ungated tree whose arrival is nearest the registers' mean.
* A ``BUFx16f`` is put beside the ``core_clk`` pin. Without it the ``BUFx2``
  on the pin drives the whole wire to the tree's root, over 100 ps at SS.
* Leaf buffers whose flip-flops see over 45 ps of slew at SS are moved to the
  middle of their flip-flops. A few gated registers of ``u_line_buffer``
  are spread on both sides of the SRAM rows, and the builder had put their
  leaf buffers in the macro channels, up to 75 um away.

The trunk (the nets above the clock gates) then gets a non-default rule of
double spacing on M2 to M7. We keep the normal width, because M2 to M7 are
rectangle-only layers: at double width the jogs of the trunk broke that rule
(236 of the 262 router markers after five iterations), and the count fell
only slowly.

``make clock_report`` measures the tree and fails on any of the four
limits. The figures below are for the TAPS = 5 netlist (run
``base``, placement estimates). The first three trees were built on one
placement, the fourth on the placement with the north SRAM row lowered, and
that tree was routed.

============================= ========== ========== ========== ==========
Figure at SS (slew at TT)     1: LVT     2: SLVT    3: moves   4: routed
============================= ========== ========== ========== ==========
Insertion, late maximum       447 ps     336 ps     336 ps     323 ps
Mean arrival                  414 ps     301 ps     301 ps     305 ps
Skew                          73 ps      67 ps      67 ps      50 ps
SRAM pins from the mean       +4 to +12  +10 to +22 +10 to +22 +11 to +18
Worst clock pin slew          109 ps     107 ps     50 ps      72 ps
Pins over 60 ps at TT                               0          1
Hold buffers after the tree   3,118      2,767      2,764      2,867
============================= ========== ========== ========== ==========

The second tree added the SLVT flavor and the buffer at the pin, the third
the leaf buffer moves. On the fourth tree one flip-flop of
``u_line_buffer.u_held`` (``group_q[127]``) read 72 ps at TT in the placement
estimate, because the move puts its leaf buffer at the middle of a cluster
from which that flip-flop lies far apart. Extracted after routing, the same
tree is within every limit:

======================================= ==========
Figure, routed and extracted            Value
======================================= ==========
Insertion at SS, late maximum           298 ps
Mean arrival at SS                      281 ps
Skew at SS                              50 ps
SRAM pins from the mean                 +10 to +14 ps
Worst clock pin slew at TT              42 ps
======================================= ==========

Clock tree sizes
----------------

In release 1.0 the clock network took 12.6 mW of the logic's 32.5 mW on
sign-off's workload, and 9.4 mW of it in 1,035 buffers below the 269 clock
gates, 1,023 of them ``BUFx12`` (run 09 record). The builder gives every
gated net a root buffer and two branch buffers of the root buffer's type,
whatever the net's size, and a net of 30 or more registers two leaf buffers
more. A gate of five registers thus drove three ``BUFx12``. Most of that
power is the buffers' own internal power, not the load of the clock pins,
so the lever is the buffer size.

The registers behind one gate are at most 32 (see `Clocks and clock
gating`_). Their spread is 13 x 3 um at the median, and 262 of the 269
groups fit in a circle of 50 um (206 in one of 30 um). A cluster of 32 and a
diameter of 50 um therefore give a compact group one leaf buffer. A
``BUFx4`` drives such a cluster (32 clock pins of 0.48 fF and the cluster's
wire) within the 60 ps slew limit at TT. The root buffer of every gated net
is a ``BUFx6f``: with a ``BUFx4`` there the tree took 410 ps of insertion and
124 ps of skew, because the larger clusters then sit behind weaker branches.

Trees built on one placement, with placement parasitics at the tree stage
and the clock network's power at TT on a uniform activity of 0.1 (a
comparison only, not the workload):

=========================== ======== ========== ========== ==========
Tree                        Network  Insertion  Mean       Skew
=========================== ======== ========== ========== ==========
1.0: ``BUFx12`` root, 20/30 13.8 mW  351 ps     316 ps     58 ps
``BUFx12`` root, ``BUFx4``  12.8 mW  339 ps                79 ps
``BUFx4`` root, 20/30       7.2 mW   410 ps     350 ps     124 ps
``BUFx4`` only, 32/50       7.2 mW   421 ps     377 ps     100 ps
``BUFx6f`` root, 32/50      8.4 mW   337 ps     309 ps     73 ps
=========================== ======== ========== ========== ==========

The last row is the tree of release 1.1. Two steps of the flow then hold
it to release 1.0's figures:

* A gate whose registers arrive more than 30 ps before the registers' mean
  gets a ``BUFx4`` on its clock input. The builder left one group of 32
  registers 45 ps early, which set the skew.
* Release 1.1 must drop into a top level that was balanced to release 1.0,
  whose routed mean register arrival at SS is 272.3 ps for ``core_clk`` and
  167.6 ps for ``ring_clk``. At the end of the tree stage, buffers are put
  between each clock port and its tree while one of them brings the mean at
  SS (placement parasitics) nearer a target. The target is the routed mean
  plus the new tree's gap between the tree stage's estimate and the routed
  extraction, measured on its first routed run: the estimate read 293.8 ps
  where the routed block gave 286.9 ps for ``core_clk``, and 170.2 ps where
  it gave 160.6 ps for ``ring_clk``, so the targets are 279 ps and 177 ps.
  Release 1.0's tree had a gap of 23.5 ps, so its own estimate (296 ps) is
  no target for the new tree. A pad moves every register and SRAM alike, so
  the repaired timing inside the block is unchanged.
* The tree stage's estimate cannot aim closely enough, so the ECO stage puts
  one more buffer (``ECO_CLOCK_PAD``) between the ``core_clk`` port and the
  tree on the routed block. Its size is chosen by swapping candidates on the
  routed block and reading the mean arrival at each corner. Release 1.1 used
  a ``BUFx4`` (LVT). On release 1.2's first routed block with the tree held
  during repair (run 15), that pad left the mean 9.5, 4.2 and 0.8 ps later
  than release 1.1's at SS, TT and FF, against a bound of 10 ps:

  ============== ======== ======== ========
  Pad            SS       TT       FF
  ============== ======== ======== ========
  ``BUFx4`` L    +9.5 ps  +4.2 ps  +0.8 ps
  ``BUFx4`` SL   +5.4 ps  +1.8 ps  -0.3 ps
  ``BUFx3`` L    +2.9 ps  -0.9 ps  -3.3 ps
  ``BUFx6f`` L   +1.8 ps  -1.7 ps  -3.8 ps
  ``BUFx6f`` SL  -1.1 ps  -3.4 ps  -4.7 ps
  ============== ======== ======== ========

  Release 1.2 takes the ``BUFx3`` (LVT), which comes nearest at every corner
  together (3.3 ps at most).
* Release 1.4's five-tap block is a new layout, judged against release 1.2's
  views. Its tree spreads less (max minus min clock-tree arc 58 ps at SS,
  against 76 ps), so with the ``BUFx3`` (LVT) the max arcs read up to
  19.2 ps earlier than release 1.2's and the min arcs 1.1 to 2.7 ps earlier
  (run 24). The pad must then move the SS arcs by 8.7 to 11.1 ps for rising
  and 9.2 to 12.7 ps for falling edges. The swap on the routed block, read
  as the written models read it (without derates), gave these moves at SS
  against the ``BUFx3`` (LVT):

  ============== ========== ========== ========== ==========
  Pad            max rise   min rise   max fall   min fall
  ============== ========== ========== ========== ==========
  ``BUFx3`` R    +6.3 ps    +5.8 ps    +7.4 ps    +6.9 ps
  ``BUFx4`` L    +6.4 ps    +6.9 ps    +9.2 ps    +9.6 ps
  ``BUFx5`` R    +9.5 ps    +9.7 ps    +13.2 ps   +13.4 ps
  ``BUFx2`` R    +10.8 ps   +9.6 ps    +11.8 ps   +10.6 ps
  ============== ========== ========== ========== ==========

  Release 1.4 takes the ``BUFx2`` (RVT), the one candidate tried inside both
  windows at SS. It moves the arcs by 5.7 to 6.9 ps at TT and 3.6 to 4.3 ps
  at FF, inside the windows there.

Hold margins
------------

Hold is repaired at placement and after the tree with one margin over the
SDC's 10 ps uncertainty. Release 1.0 used 20 ps everywhere. We compared the
flow's hold slack after the tree (placement parasitics, FF) with sign-off's
extracted slack at FF over the 5,635 endpoints that repair had brought near
its margin (15 to 30 ps in the flow's estimate), with ``make
hold-compare`` on release 1.0's databases:

======================== ======= ======= ======= =======
Flow minus sign-off      p50     p95     p99     Largest
======================== ======= ======= ======= =======
Registers (5,594)        0.0 ps  1.8 ps  4.2 ps  10.4 ps
SRAM inputs (41)                 6.9 ps  12.4 ps 12.4 ps
======================== ======= ======= ======= =======

The registers' margin is the 99th percentile, rounded up to 5 ps, plus 6 ps
for the top level's flat timing, which reads hold some ps worse than the
block alone: 11 ps. The SRAM inputs and the registers that capture the data
input ports keep 20 ps, through a hold uncertainty on their clock pins
(``flow/hold_margin.tcl``). Output ports have over 50 ps of hold slack
before any repair.

The SRAMs need 50 ps of hold at every input. Their clock pins are aimed
20 ps before the registers' mean, within the 30 ps that `Clock insertion`_
allows, and placement repairs their inputs with that latency already set.
In release 1.0 the worst SRAM write setup slack at SS was 271 ps
(``addr_in``) and the worst read path 349 ps, so the earlier clock costs
write setup 20 ps and gives the read path as much.

Power
=====

The logic (all but the macros) of release 1.0 took 32.5 mW on sign-off's
workload at TT. Release 1.1 brings it down with the same function, pins and
outline. Each lever was chosen from release 1.0's breakdown (run 09
record), in the order of what it could save:

* The clock tree's buffer sizes (`Clock tree sizes`_), for the 9.4 mW of
  the gated subtrees.
* Power recovery after the tree: cells that keep 20 ps of setup slack are
  sized down or moved to a higher threshold voltage before routing. The
  clock tree's buffers, gates and dummy loads are held, and so are the
  cells between the data ports and their first or last register, with
  those registers: in the first routed run of the new tree recovery had
  moved the port buffers to RVT, and the port arcs then missed release 1.0's
  by up to 145 ps. On the tree stage's estimate recovery took 3.5% off the
  combinational logic.
* The scan reorder (`Scan chains`_), the hold margins and the SRAM clock
  (`Hold margins`_) remove hold buffers. All 3,073 hold buffers of release
  1.0 took 0.5 mW, so these are for area more than power.

Only 26 of the 5,927 flip-flops run without a clock gate, all single bits
(synchronizers, reset synchronizers and five control flags) that toggle at
most 0.00035 times a cycle on the workload, so no RTL change for gating was
made. Threshold-voltage swaps are no lever: leakage is 0.85 mW at TT, the
macros included.

RTL freeze
==========

The RTL is frozen at commit 99f0320, the RTL of the first routed run, whose
whole sign-off run passes every check of function, logic and timing. Later
RTL changes need a reason from a report, a review or a failing test.

One change has been made since. Review finding D1 found ``s_axis_tlast``
unread, so that a misframed stream gave no sign to the chip. The block now
compares ``s_axis_tlast`` and ``s_axis_tuser`` with the geometry and keeps a
sticky framing-error status in ``STATUS`` (see Framing errors). The data path
and its timing are unchanged: the comparison works on registered copies of
the two bits, one cycle after the port. It adds ``dnr_event_sync`` and 27
flip-flops (5,927 against 5,900 after synthesis).

At freeze, with ``TAPS = 5``, the standard cells take 6,166 um2 after the
scan swap and the macros 3,511 um2. At 54% utilization the 3:2 outline is a
die of 168.48 x 112.32 um (18,924 um2) around a core of 164.16 x 108.00 um
(17,729 um2).


Nine-tap derivative
===================

Release 1.3 is release 1.2's RTL built at ``TAPS = 9``, the full 3x3 window,
as a second flat block with its own outline. The five-tap block is unchanged
and stays released as 1.2 and 1.2.1. The derivative is the flow variant
``t9`` (``make final-t9``), with its own build folder, and is signed off by
the configuration ``potoroo_dnr_t9``, whose design file gives the define
``DNR_TAPS9``. That define alone sets the top's default ``TAPS`` to 9, so
every check of function elaborates nine taps. ``make netlist-check`` holds
the five-tap netlist, with its source attributes removed, to release 1.2's.

Pins, pin sides and order, the macro rows and their orientation, the supply
grid's layers and pitches, the chain rule, the spare rules, the clock-tree
method and the ECO stage are those of release 1.2. Figures that depend on
the outline come from the variant's own settings in flow/config.mk and from
its own database.

Size
----

The outline was derived once, from the nine-tap netlist of commit bbd7d54
(run 22), and is fixed. It is counted as for release 1.2: standard cells
after the scan swap with the spare cells, plus macros, over the core.

=========================================== ============
Item                                        Area (um2)
=========================================== ============
Standard cells after the scan swap          7,628.3
(6,708 flip-flops)
Spare cells (54 groups of 12)               76.4
Macros                                      3,511.2
Total                                       11,215.9
Core needed at 54%                          20,770.1
=========================================== ============

With the 2.16 um margin, ``(1.5 h - 4.32)(h - 4.32) = 20,770`` gives
``h = 121.27`` um. On the 1.08 um grid a 3:2 die steps by 3.24 x 2.16 um:

=============== =================== ============
Die (um)        Core (um2)          Utilization
=============== =================== ============
178.20 x 118.80 19,905.8            56.3%
181.44 x 120.96 20,659.3            54.3%
184.68 x 123.12 21,426.8            52.3%
=============== =================== ============

The die is 181.44 x 120.96 um (21,947.0 um2), around a core from
(2.16, 2.16) to (179.28, 118.80). The floorplan check reads 53.9% after
the scan swap (the spare cells come at placement), inside its band of 52%
to 56%. Run 02 had placed an earlier nine-tap netlist on the same die at
53.8%, before the spares, the port buffers and the framing-error status.

Floorplan
---------

The macros keep release 1.2's x positions, flush with the north and south
core edges, with the 28 um west strip and the 10 um pin-escape channels. The
8.64 um of extra height goes to the middle band, and the 12.96 um of extra
width to the logic region east of the macros, where the accumulate array
holds 36 multipliers instead of 20. The pins keep their sides and order,
spread over the longer edges by the same fractions.

The slice script places nine taps' registers, 2,314 flip-flops in 46 words
a frequency, on every other row around the middle of each half of the core.

Spare groups lie on a grid of 9 x 6 over the core (19.68 x 19.44 um cells).
On the first placement the farthest logic cell is 11.98 um from a spare
group, and the spares take 0.98% of the logic area.

Scan
----

The chain table is release 1.2's: chains 0 to 13 on ``core_clk`` and 14 and
15 on ``ring_clk``. It holds no outline figure. The stitch balances the
chains of each clock, which gives 431 or 432 flip-flops on each core chain
(ceil(6,043 / 14) = 432) and 359 and 360 on the ring chains.

Supply grid
-----------

The grid keeps its offsets and pitches, so the wider core holds eight VDD
and nine VSS straps on M9, from x = 5.36 um to 179.76 um, each running from
y = 2.15 to 118.81 um. The IR analysis of ``potoroo_dnr_t9`` places a
supply point at both ends and in the middle of every strap (y = 3.00, 60.48
and 117.94 um).

Clock
-----

``core_clk`` still enters 6 um from the south-east corner. Before the first
tree we measured the distance from the pin to every ``core_clk`` register
and SRAM clock pin on both placements (``scripts/clock_distances.tcl``,
Manhattan distance):

=============================== ================= =================
Placement                       Release 1.2       Nine-tap
=============================== ================= =================
Sinks                           5,309             6,049
Mean distance                   118.5 um          132.8 um
99th percentile                 240.0 um          257.0 um
Farthest sink                   260.5 um          275.9 um
=============================== ================= =================

The farthest sinks are the west strip's north end in both. They are 15.4 um
further, from the pin's 12.96 um move east and the taller die, which is a few
ps more of buffered wire. The trunk is therefore release 1.2's: the
``BUFx16f`` beside the pin, the builder's tree with ``BUFx6f`` roots and
``BUFx4`` leaves in clusters of 32 within 50 um, the early-gate buffers, the
SRAM clock buffers and the trunk rule. The derivative has no earlier
release to match, so it gets no pads between the ports and the trees
(``CLOCK_MEAN_TARGET_PS``, ``RING_CLOCK_MEAN_TARGET_PS`` and
``ECO_CLOCK_PAD`` are off in variant ``t9``), where release 1.2 has a
``BUFx3`` between the ``core_clk`` port and its tree to keep release 1.1's
arrival.

======================================= ============ ============ ==========
Figure at SS (slew at TT), run 22       Tree stage   Final        Release 1.2
======================================= ============ ============ ==========
Insertion, late maximum                 335.6 ps     304.8 ps     327.0 ps
Mean arrival                            292.2 ps     282.3 ps     296.9 ps
Skew                                    55.1 ps      61.4 ps      69.5 ps
SRAM pins from the mean                 -26.7 ps     -21.3 ps     -20.5 ps
Worst clock pin slew at TT              60.9 ps      51.8 ps      44.0 ps
======================================= ============ ============ ==========

The tree stage's figures use placement parasitics. Its slew estimate read
60.9 ps at two spare flip-flops, on the ungated tree, and 51.8 ps once
routed and extracted. The routed figures are from ``make clock_report-t9
CLOCK_STAGE=6_final``.

Closure
-------

The first routed database passed sign-off with +0.4 ps of setup on the
``m_axis_tready`` path into a clock gate and +2.6 ps of hold on scan links
(run 22). The flow had read that port path 30 ps better than sign-off,
because the hold classes' own pin uncertainty also removes the clock's setup
uncertainty at those pins. The ECO stage therefore reads the flow SDC again
on the extraction and gives the class pins their setup uncertainty back
(``flow/eco_constraints.tcl``), and the derivative's ECO repairs every
routed slack below 10 ps for setup and hold (``ECO_SETUP_TARGET_PS`` and
``ECO_HOLD_TARGET_PS``, 0 ps in variant ``base``). Sign-off then read +11.3
ps of setup and +10.3 ps of hold. The stages before the ECO are release
1.2's, so the five-tap databases rebuild unchanged.

