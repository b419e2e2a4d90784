=======================================
Run 09: release 1.0 measured for power
=======================================

Release 1.0's routed database (run 07, flow inputs of commit a045fbc) and
its sign-off power run were measured with ``make breakdown``
(``scripts/power_breakdown.tcl`` and ``scripts/cell_breakdown.tcl``) at
commit 7c844b8. The workload is sign-off's, at TT, with the activity of the
bench's gate-level run. No flow was run for this record.

The power groups add up to sign-off's total of 65.60 mW to the last digit.
Sign-off's own groups are rebuilt from these rows as a check: clock buffers,
gates and wires give its clock group (12.63 mW), the flip-flops with their
clock pins its sequential group (8.55 mW), and the logic, hold, port and
repair buffers its combinational group (11.34 mW). The macros carry
16.0 mW of fixed power from the limits (3.0 mW for each 256x64 and 2.0 mW
for each 256x32 SRAM) on top of their Liberty power. The flip-flops' clock
pin power is their internal power less the same with every other pin idle.
The clock wires' share is the clock nets' switching power in proportion to
wire capacitance.

Power by group, mW::

    group                             cells   area_um2  internal switching   leakage     total  share
                                                              mW        mW        mW        mW      %
    macros                                6     3511.2    16.140     0.089     0.773    17.003  25.92
    macros, fixed power.macro_mw                                                        16.000  24.39
    clock buffers and inverters        1631      322.8     8.725     2.199     0.053    10.978  16.73
    clock gates (ICG)                   269       82.4     0.486     0.140     0.010     0.636   0.97
    flip-flop clock pins                                   1.979     0.000     0.000     1.979   3.02
    macro clock pins                                       0.078     0.000     0.000     0.078   0.12
    clock wires                                            0.000     1.020     0.000     1.020   1.55
    flip-flops without clock pins      5927     2161.7     5.461     1.107     0.002     6.570  10.01
    combinational logic               38117     3958.8     4.842     4.869     0.007     9.718  14.81
    hold buffers                       3073      229.3     0.343     0.160     0.000     0.503   0.77
    port buffers                        189       14.1     0.019     0.041     0.000     0.060   0.09
    other repair buffers               1078      120.3     0.171     0.885     0.002     1.057   1.61
    taps and fill                     63132     6072.2     0.000     0.000     0.000     0.000   0.00
    total                            113422    16472.8    38.243    10.511     0.848    65.602 100.00
    
    clock pins: internal power of the flops and macros less their internal power
      with every other pin at zero activity, each pin keeping its duty
    clock wires: switching power of the clock nets times the wire share of each
      net's capacitance; the pin share stays with the driving buffer or gate, and
      the clock ports' own nets have no driving cell, so no power in any total
    fixed macro power: power.macro_mw of the limits file, added by the sign-off
      for each macro and not split by pin
    
    clock network (buffers, gates, flop and macro clock pins, wires): 14.691 mW, 22.39%
    macros with their clock pins and fixed power: 33.081 mW
    the sign-off's own groups, mW: clock 12.63, sequential 8.55, combinational 11.34, macro 33.08
    clock ports core_clk, ring_clk, 1458 clock nets below them
    
    this run's own power of the same reads: 49.602 mW, instances.tsv 49.602 mW
    groups 65.602 mW against the sign-off total 65.602 mW: +0.0000% (limit 0.1%)

Hold buffers by the endpoints that they serve::

    class                               buffers   shared
    SRAM input (macro pin)                   21        0
    scan link (SI of SDFH*)                2636      310
    port (output port or its buffer)         19        0
    other functional path                   707      310
    hold buffers                           3073

Clock buffers by level (from the clock port) and kind::

    clock     level  trunk  leaf  gated  delay  dummy repair  sram  buffers  gates
    core_clk      1      1     0      0      0      0      0     0        1      0
    core_clk      2      1     0      0      1      0      0     0        2      0
    core_clk      3      1     0      0      2      0      0     0        3      0
    core_clk      4      2     0      0      2      0      0     0        4      0
    core_clk      5      7     0      0      3      0      0     0       10      0
    core_clk      6     31     0      0      8      4      0     0       43      2
    core_clk      7     30     0      2     20      2      0     0       54     85
    core_clk      8      0     0     93      8      0      0     0      101    144
    core_clk      9      0     0    426      6      6      0     4      442      6
    core_clk     10      1     0    402      1    185      0     0      589      4
    core_clk     11      1     0     12      0    189      0     0      202      1
    core_clk     12      0     2      0      0      3      0     2        7      0
    core_clk     13      0     0      0      0      1      0     0        1      0
    ring_clk      1      1     0      0      1      0      0     0        2      0
    ring_clk      2      2     0      0      1      0      0     0        3      0
    ring_clk      3      7     0      0      1      1      0     0        9      0
    ring_clk      4      0     0      0      2      1      0     0        3     24
    ring_clk      5      1     0     24      1      0      0     0       26      0
    ring_clk      6      1     0     76      0      0      0     0       77      3
    ring_clk      7      0     2      0      0     49      0     0       51      0
    ring_clk      8      0     0      0      0      1      0     0        1      0
    total                                                              1631    269

Clock buffers by kind and cell::

    kind                         master                    count below gates
    trunk, above the gates       BUFx12_ASAP7_75t_SL          76           0
                                 BUFx8_ASAP7_75t_SL           10           0
                                 BUFx16f_ASAP7_75t_SL          1           0
    leaf, above the gates        BUFx12_ASAP7_75t_SL           4           0
    gated subtree                BUFx12_ASAP7_75t_SL        1023        1023
                                 BUFx8_ASAP7_75t_SL           12          12
    delay buffers (delaybuf*)    BUFx12_ASAP7_75t_SL          57           0
    dummy loads (clkload*)       BUFx8_ASAP7_75t_SL          115         114
                                 INVx2_ASAP7_75t_R            90          90
                                 INVx3_ASAP7_75t_SL           83          83
                                 BUFx4_ASAP7_75t_SL           77          77
                                 INVx4_ASAP7_75t_L            51          51
                                 INVx5_ASAP7_75t_R            14          14
                                 INVx2_ASAP7_75t_L             3           3
                                 INVx4_ASAP7_75t_SL            2           0
                                 CKINVDCx5p33_ASAP7_75t_L      2           0
                                 BUFx12_ASAP7_75t_SL           2           0
                                 CKINVDCx6p67_ASAP7_75t_L      1           0
                                 INVx4_ASAP7_75t_R             1           0
                                 INVx1_ASAP7_75t_SL            1           0
    SRAM clock (clkbuf_sram*)    BUFx6f_ASAP7_75t_SL           6           0

Findings
========

* The clock network (14.7 mW with the flip-flops' clock pins and the clock
  wires) is the largest part of the logic's power, and 9.4 mW of it is the
  1,035 buffers below the clock gates, nearly all ``BUFx12``. The builder
  gives every gated net a root buffer and two branch buffers of the root
  buffer's type whatever its size, which is why the tree has about four
  sinks a buffer. This is the first lever.
* The hold buffers take 0.5 mW in all. Scan links hold 2,636 of them; the
  SRAM inputs only 21, because placement repairs them while the placement
  is open and the tree then clocks the SRAMs at the registers' mean. The
  scan reorder removes most; the hold margins and the SRAM clock are for
  area more than power.
* Only 26 flip-flops run without a clock gate, every one a single bit
  that toggles at most 0.00035 times a cycle, so no RTL gating is
  justified.
* Combinational logic takes 9.7 mW. Power recovery before routing is the
  remaining lever.
