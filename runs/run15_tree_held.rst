=========================================
Run 15: tree held during repair, and pad
=========================================

Run 14 with the clock tree held during timing repair (commit 4171d4a), in
the development checkout at 8 threads, from the tree stage on.

Setup repair after the tree now resized 16 cells and touched no buffer of
the tree::

    [INFO RSZ-0051] Resized 16 instances: 2 up, 0 up match, 0 down, 14 VT
    [INFO FLW-0957] Power recovery held 5481 clock and port cells and clock nets.

The latest group is the same as in release 1.1, and the skew is back under
its bound (``make clock_report CLOCK_STAGE=6_final``)::

    max           333.7   u_weight.u_stage12.gen_group[1].group_q[38]$_DFF_P_/CLK
    min           264.2   u_line_buffer.u_held.gen_group[3].group_q[97]$_DFF_P_/CLK
    mean          303.6
    skew           69.5

``make signoff`` ended SIGNOFF PASS (30 pass, 4 n/a):

======================= ============ ============ ============
Figure                  1.1 (run 13) run 14       run 15
======================= ============ ============ ============
Setup, func SS          +8.5 ps      +11.5 ps     +13.0 ps
Hold, FF                +9.8 ps      +6.2 ps      +8.4 ps
Power, TT               60.14 mW     60.35 mW     60.31 mW
Clock skew (own, SS)    67.7 ps      92.9 ps      69.5 ps
Insertion (own, SS)     323.2 ps     345.9 ps     333.7 ps
Mean core_clk, SS       273.2 ps     275.4 ps     282.7 ps
Mean core_clk, TT       212.1 ps     214.0 ps     216.3 ps
Mean core_clk, FF       178.6 ps     180.5 ps     179.4 ps
IR drop                 1.72%        1.72%        1.72%
======================= ============ ============ ============

The mean ``core_clk`` arrival moved up with the held tree: run 14's setup
repair had taken two buffers out of it. At SS it stood 9.5 ps after
release 1.1's, against the drop-in bound of 10 ps. The ECO pad was chosen
again on run 15's routed block by swapping candidates and reading the mean
at each corner (plan, Clock tree sizes): a ``BUFx3_ASAP7_75t_L`` in place
of the ``BUFx4_ASAP7_75t_L`` gives +2.9, -0.9 and -3.3 ps at SS, TT and FF.
That change (commit 8cbe1f5) reruns only the ECO stage and the finish,
which the release run did.

The hand-off views and their check ran on run 15's database with the
release 1.2 hand-off code; see the release run's record for the figures
that count.
