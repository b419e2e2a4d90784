=========================
potoroo-dnr interface
=========================

``potoroo_dnr`` has two AXI4-Stream ports in the ``core_clk`` domain, a
16-bit configuration ring in the ``ring_clk`` domain, two resets and the scan
ports. The function behind the ports is given in the potoroo-dnr
specification and plan; this document gives what is seen at the ports and in
the registers.

Ports
=====

================== === ===== ======= ========== ===============================
Port               Dir Width Edge    Clock      Meaning
================== === ===== ======= ========== ===============================
``core_clk``       in  1     south   \          core clock, 1.0 GHz
``core_rst_n``     in  1     north   async      core reset, active low
``s_axis_tvalid``  in  1     west    core_clk   input pixel valid
``s_axis_tready``  out 1     west    core_clk   input pixel accepted
``s_axis_tdata``   in  64    west    core_clk   input pixel
``s_axis_tuser``   in  1     west    core_clk   start of frame (first pixel of
                                                a stripe)
``s_axis_tlast``   in  1     west    core_clk   end of line (checked only)
``m_axis_tvalid``  out 1     east    core_clk   result valid
``m_axis_tready``  in  1     east    core_clk   result accepted
``m_axis_tdata``   out 48    east    core_clk   result
``m_axis_tuser``   out 1     east    core_clk   first result of a stripe
``m_axis_tlast``   out 1     east    core_clk   last result of a row
``ring_clk``       in  1     north   \          ring clock, 50 MHz
``ring_rst_n``     in  1     north   async      ring reset, active low
``ring_in_valid``  in  1     north   ring_clk   ring flit valid
``ring_in_data``   in  16    north   ring_clk   ring flit
``ring_out_valid`` out 1     north   ring_clk   ring flit valid
``ring_out_data``  out 16    north   ring_clk   ring flit
``scan_en``        in  1     south   both       scan shift enable
``scan_in``        in  16    south   both       scan chain inputs
``scan_out``       out 16    south   both       scan chain outputs
================== === ===== ======= ========== ===============================

A transfer takes place on a rising edge of ``core_clk`` where valid and ready
are both high. ``m_axis_tvalid`` does not fall and ``m_axis_tdata``,
``m_axis_tuser`` and ``m_axis_tlast`` do not change while a result waits for
``m_axis_tready``. ``s_axis_tready`` may fall with ``s_axis_tvalid`` high; the
block takes no pixel in such a cycle.

In the RTL ``scan_out`` is tied low and ``scan_in`` drives nothing. The flow
connects them to the chains.

Stream formats
==============

Input word (``s_axis_tdata``):

====== ============= ========================
Bits   Field         Format
====== ============= ========================
11:0   I0            signed, frequency 0
23:12  Q0            signed, frequency 0
31:24  A0            unsigned, frequency 0
43:32  I1            signed, frequency 1
55:44  Q1            signed, frequency 1
63:56  A1            unsigned, frequency 1
====== ============= ========================

Output word (``m_axis_tdata``):

====== ============= ========================
Bits   Field         Format
====== ============= ========================
11:0   I0            signed, frequency 0
23:12  Q0            signed, frequency 0
35:24  I1            signed, frequency 1
47:36  Q1            signed, frequency 1
====== ============= ========================

What the stream side sees
=========================

* Within a row, ``s_axis_tready`` is high in every cycle that the block is
  not stalled by ``m_axis_tready``, so a source that holds
  ``s_axis_tvalid`` high moves one pixel a cycle.
* Between rows, ``s_axis_tready`` is low for one cycle when the stripe has a
  right image border (the replica slot), or when ``W`` is odd and the right
  side is an overlap column (the idle cycle). Otherwise it stays high.
* After the last pixel of a stripe, ``s_axis_tready`` is low for the flush
  row and until the pipeline has drained: with ``m_axis_tready`` high, for
  the last row's replica slot and the flush row's slots (``W``, two more
  with a right image border, one more for an idle cycle) and 26 more
  cycles.
* While waiting for a start of frame, a pixel without ``s_axis_tuser`` is
  accepted and discarded.
* Each result leaves 24 cycles after the pixel or internal slot that
  completes its window, with ``m_axis_tready`` high (see the specification's
  latency rule). The results of a stripe are ``(c_last - c_first + 1) x H``
  words in raster order.
* While ``core_rst_n`` holds the core in reset, ``s_axis_tready`` and
  ``m_axis_tvalid`` are low. With the core waiting for a start of frame and
  ``m_axis_tready`` high, ``s_axis_tready`` is high at the fourth rising
  ``core_clk`` edge after ``core_rst_n`` rises, or at the fifth when the
  reset synchronizer takes its third edge. The first pixel offered after
  reset, if it carries ``s_axis_tuser``, starts a stripe in the first cycle
  that ``s_axis_tready`` is high, with the settings of a commit that was
  pending at the reset.

Ring
====

The ring carries 16-bit flits at ``ring_clk``. A packet is two flits, a
header and a data flit, which come on consecutive valid cycles (invalid
cycles may stand between them). The first valid flit after reset, and the
first after each complete packet, is a header. The first flit after a ring
reset may be sampled no earlier than the fourth rising ``ring_clk`` edge
after ``ring_rst_n`` rises.

Header flit:

====== ============ =====================================================
Bits   Field        Meaning
====== ============ =====================================================
15:12  node         destination node; this block answers to node 13 (0xD)
11:10  op           0 read request, 1 write, 2 read response, 3 reserved
9:8    \            zero
7:0    address      register address
====== ============ =====================================================

The data flit carries the write data of a write, the read data of a read
response, and is ignored in a read request.

Every flit is forwarded from ``ring_in_*`` to ``ring_out_*`` through one
register stage, one ``ring_clk`` cycle later, including flits of packets
addressed to this node. Two packets are changed in flight:

* A read request addressed to node 13 leaves as a read response: its header's
  op becomes 2 and its data flit carries the register's value.
* A write addressed to node 13 writes the register and is forwarded
  unchanged, which serves as its acknowledgement.

A write takes effect at the ``ring_clk`` edge that samples its data flit; a
read returns the register's value from before that edge.

Packets for other nodes, read responses and op 3 are forwarded unchanged. A
read of an address that is not in the map returns 0, and a write to it, or to
a read-only field, has no effect. From metal revision 1 an access outside the
map, or a write to ``ID``, is also recorded in ``STATUS`` (see Access-error
status).

Registers
=========

All registers are 16 bits wide and live in the ``ring_clk`` domain. Bits not
listed read 0 and ignore writes. "Shadow" registers are read and written
freely; the core uses them only after a commit (see the specification's
configuration path). Their reset values are also the reset values of the
core's working registers.

========= =============== ====== ============ ==================================
Address   Name            Access Reset        Fields
========= =============== ====== ============ ==================================
0x00      ``ID``          RO     see below    block code 0xD5 in 15:8, metal
                                              revision in 7:4, ``TAPS`` in 3:0
0x01      ``CONTROL``     WO     0            bit 0 ``commit``: writing 1
                                              commits the shadow set; reads 0
0x02      ``STATUS``      RO/W1C 0            bit 0 ``pending`` (RO), bit 1
                                              ``commit_error``, bit 2
                                              ``eol_early``, bit 3
                                              ``eol_missing``, bit 4
                                              ``sof_mid``, bit 5
                                              ``access_error`` from metal
                                              revision 1 (bits 1 to 5:
                                              write 1 to clear)
0x04      ``WIDTH``       RW     511          8:0 ``W - 1``
0x05      ``HEIGHT``      RW     959          9:0 ``H - 1``
0x06      ``BORDERS``     RW     3            bit 0 ``left_border``, bit 1
                                              ``right_border``
0x07      ``THRESHOLD``   RW     0            7:0 amplitude threshold
0x08      ``SHIFT``       RW     0            3:0 range shift
0x09      ``WRAP``        RW     0x11         3:0 ``m0``, 7:4 ``m1``
0x0A      ``SCALE``       RW     0xFFFF       15:0 distance scale
0x10-0x1F ``RANGE[i]``    RW     63 - 4i      5:0 range weight for index ``i``
0x20-0x28 ``SPATIAL[t]``  RW     see below    5:0 spatial weight of tap ``t``
                                              (0x20-0x24 when ``TAPS = 5``)
0x40-0x5F ``UNWRAP[n]``   RW     0            3:0 ``k0`` for ``n & 31 = n``
========= =============== ====== ============ ==================================

Spatial weights reset to 16, 32, 16, 32, 63, 32, 16, 32, 16 with
``TAPS = 9``, and to 32, 32, 63, 32, 32 with ``TAPS = 5`` (tap order as in
the specification).

``ID`` tells software which revision it talks to:

================== ============== ========== ==========
Release            Metal revision TAPS = 5   TAPS = 9
================== ============== ========== ==========
1.0, 1.1 and 1.2   0              0xD505     0xD509
1.2.1              1              0xD515     0xD519
1.3                0              none       0xD509
1.4, five taps     1              0xD515     none
1.4, nine taps     0              none       0xD509
================== ============== ========== ==========

The RTL's ``REVISION`` parameter sets the field. Release 1.3 and the
nine-tap block of release 1.4 are built with revision 0 at ``TAPS = 9``, so
they read 0xD509, the value of release 1.2 at nine taps, and their
``STATUS`` has no ``access_error`` bit. The five-tap block of release 1.4 is
a new layout with revision 1's function, and reads 0xD515. ``ID`` does not
tell release 1.4 from release 1.2.1 or 1.3. On those releases a commit
pending at a core reset can miss the first start of frame after it, so
software that must also run on them waits for ``pending`` to clear before it
sends the first stripe after a core reset.

``W - 1`` below 2 is outside the specified range (``W`` is 3 to 512); the
block then runs without hanging but its results are not specified.

Framing-error status
====================

The data path is framed by the programmed geometry alone: ``W`` pixels a row
(columns 0 to ``W - 1``) and ``H`` rows a stripe, counted from the pixel that
starts the stripe. ``s_axis_tlast`` and ``s_axis_tuser`` of each pixel that
the block takes inside a stripe (from the start pixel to the last pixel of
row ``H - 1``) are compared with that framing, and a disagreement sets a
sticky bit of ``STATUS``:

=============== === ====================================== ==================================
Bit             Bit Set by a pixel taken inside a stripe   Data path
=============== === ====================================== ==================================
``eol_early``   2   ``s_axis_tlast`` high on a column      unchanged: the next pixel is the
                    other than ``W - 1`` (the start pixel  next column of the geometry
                    included)
``eol_missing`` 3   ``s_axis_tlast`` low on column         unchanged: the next pixel starts
                    ``W - 1``                              the next row of the geometry
``sof_mid``     4   ``s_axis_tuser`` high on any pixel     unchanged: the pixel is the next
                    but the start pixel                    pixel of the stripe, not a new
                                                           start
=============== === ====================================== ==================================

* Pixels taken while the block waits for a start of frame are discarded and
  are not checked: extra rows after the last row of a stripe set no bit.
* A stripe sent shorter than its geometry leaves the block waiting for the
  rest of it; no result of that stripe's last rows leaves until more pixels
  arrive. The next stripe's start pixel is then taken as the next pixel of
  the short stripe and sets ``sof_mid``; its ``s_axis_tlast`` comparisons set
  ``eol_early`` or ``eol_missing`` as its columns fall. A core reset, or
  further pixels, end such a stripe.
* The bits live in the ``ring_clk`` domain. Each kind of event crosses from
  ``core_clk`` by a four-phase request and acknowledge handshake through two
  two-stage synchronizers. A bit reads set at most four ``ring_clk`` cycles
  and one ``core_clk`` cycle after the pixel (81 ns at the rated clocks).
  Events of one kind during a handshake are kept and merged, so none is
  lost. An event that comes within 17 ``ring_clk`` cycles of an earlier
  event of its kind may be held until that handshake is over, and then reads
  set at most 12 ``ring_clk`` and 8 ``core_clk`` cycles after its pixel
  (248 ns at the rated clocks).
* A bit stays set until written with 1 to ``STATUS`` (a 0 leaves it). If an
  event arrives in the cycle of the clearing write, the bit stays set.
* Ring reset clears the bits. An event that the ring has not yet seen when
  a ring reset starts, or that comes while the ring is held in reset, sets
  its bit after the reset ends (with both clocks running and the core out of
  reset). Core reset ends crossings in flight without setting a bit if the
  ring has not yet seen them.

Access-error status
===================

Metal revision 1 (release 1.2.1, and the five-tap block of release 1.4)
adds ``STATUS`` bit 5, ``access_error``.
Revision 0 reads it as 0 and has no such bit. It is set by a read request or
a write for node 13 whose address is outside the register map, and by a
write to ``ID``. The access itself behaves as in revision 0: a read returns
0, and a write has no effect.

========== ======================================================
``TAPS``   Addresses outside the map
========== ======================================================
5          0x03, 0x0B to 0x0F, 0x25 to 0x3F, 0x60 to 0xFF
9          0x03, 0x0B to 0x0F, 0x29 to 0x3F, 0x60 to 0xFF
========== ======================================================

* The bit is set from the node's own registers in the cycle after the
  packet's data flit, so it reads set from the second ``ring_clk`` edge after
  that flit. A ``STATUS`` read in the very next packet sees it.
* Writing 1 to bit 5 clears it, and writing 0 leaves it. The clear takes
  effect at the same edge as a set would, and a packet can do only one of
  the two.
* Ring reset clears the bit. Its register is reset synchronously from the
  node's synchronized ring reset, so ``ring_clk`` must run during the reset,
  as it must for the rest of the node. Core reset leaves it.
* Software that finds metal revision 0 in ``ID`` must not rely on the bit.

Requests that meet
==================

=========================================== =====================================
Case                                        Outcome
=========================================== =====================================
Shadow write while a commit is pending      Written; it takes effect at the next
                                            commit. The transfer registers do
                                            not change.
Commit while ``pending`` is set             Refused. ``commit_error`` is set and
                                            stays set until written with 1.
                                            Shadow and transfer registers are
                                            unchanged.
Commit and error clear in one write         Not possible: they are in different
                                            registers, and the ring carries one
                                            write a packet.
Read of ``STATUS`` in the cycle that a      Returns the value before that
commit or acknowledge changes it            cycle's update.
Read of a shadow register being written     Impossible in one cycle: one packet
                                            at a time passes the node.
Start of frame while a commit crosses       The stripe runs wholly with the old
                                            or wholly with the new settings.
                                            Which is free within the
                                            synchronizers' two or three
                                            ``core_clk`` cycles after the edge
                                            that samples the commit's data
                                            flit.
Commit synchronized while the block waits   The working registers load from the
for a start of frame                        transfer registers in that cycle; a
                                            start of frame accepted in the same
                                            cycle runs with them.
Several stripes with one commit pending     The first start of frame after the
                                            request is synchronized takes it;
                                            later stripes keep those settings.
Early, late or missing ``s_axis_tlast``     No effect on the data path (geometry
                                            frames the rows); sets ``eol_early``
                                            or ``eol_missing`` (see Framing-error
                                            status).
``s_axis_tuser`` inside a stripe            The pixel is the next pixel of the
                                            stripe; sets ``sof_mid``.
Pixel without ``s_axis_tuser`` while        Accepted and discarded.
waiting for a start of frame
Core reset with a commit pending            The commit is applied at the first
                                            start of frame after the reset.
Ring reset with a commit pending            The commit is withdrawn unless the
                                            core has already taken it; the
                                            working registers keep whatever the
                                            core last loaded.
=========================================== =====================================
