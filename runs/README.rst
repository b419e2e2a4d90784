====
Runs
====

One row a run of the flow that decided something. Timing is func mode:
setup at SS and hold at FF, in ps; TNS in ns. Placement rows use placement
parasitics and ideal clocks. Cells are placed standard cells without taps,
fill or decap. Each run has a record beside this table.

=== =========================== ============ ======= ====== ===== ======== ===== ========== ======= ============================
Run Stage reached               RTL commit   WNS     TNS    Hold  Overflow DRC   Area (um2) Cells   Record
=== =========================== ============ ======= ====== ===== ======== ===== ========== ======= ============================
01  detailed placement, TAPS 9  12fb363      -353.5  -87.3  met   n/a      n/a   8,278      62,872  run01_first_placement.rst
02  detailed placement, TAPS 9  4d4632b      +3.1    0      +20.0 n/a      n/a   7,914      57,409  run02_carry_save.rst
03  detailed placement, TAPS 5  4d4632b      -0.2    -0.0   +19.8 n/a      n/a   6,424      46,020  run03_taps5.rst
04  detailed route (stopped)    99f0320      +1.1    0      +19.7 0        21    n/a        n/a     run04_clock_tree_route.rst
05  GDS, whole sign-off         99f0320      +15.9   0      +10.6 0        0     6,953      50,586  run05_routed_signoff.rst
06  GDS, sign-off in part       b5bff90      +16.2   0      +13.6 0        0     6,890      50,305  run06_closure.rst
07  ECO, GDS, whole sign-off    b5bff90      +16.8   0      +13.7 0        0     6,889      50,284  run07_eco_signoff.rst
08  release, clean checkout     b5bff90      +16.8   0      +13.7 0        0     6,889      50,284  run08_release.rst
09  release 1.0 measured        b5bff90      n/a     n/a    n/a   n/a      n/a   n/a        n/a     run09_release10_power.rst
10  GDS, hand-off, new tree     b5bff90      +27.4   0      +3.5  0        n/a   n/a        n/a     run10_new_tree.rst
11  GDS, whole sign-off (fail)  b5bff90      n/a     n/a    n/a   0        0     n/a        n/a     run11_run12_candidate.rst
12  ECO, GDS, whole sign-off    b5bff90      +8.5    0      +9.8  0        0     6,620      48,065  run11_run12_candidate.rst
13  release 1.1, clean clone    b5bff90      +8.5    0      +9.8  0        0     6,620      48,065  run13_release11.rst
14  GDS, whole sign-off, spares b5bff90      +11.5   0      +6.2  0        0     6,714      48,915  run14_spares_chains.rst
15  GDS, whole sign-off         b5bff90      +13.0   0      +8.4  0        0     6,699      48,719  run15_tree_held.rst
16  release 1.2, clean clone    b5bff90      +13.2   0      +8.4  0        0     6,699      48,719  run16_release12.rst
17  metal ECO, route attempts   eco patch    n/a     n/a    n/a   0        0-38  6,699      48,719  run17_metal_revision.rst
18  release 1.2.1, clean clone  eco patch    +11.2   0      +7.2  0        0     6,699      48,719  run18_release121.rst
19  metal ECO, held route       eco patch    +12.6   0      +8.4  0        0-22  6,699      48,719  run19_held_route.rst
20  release 1.2.1, clean clone  eco patch    +12.6   0      +8.4  0        0     6,699      48,719  run20_release121.rst
21  router check, release 1.2   b5bff90      n/a     n/a    n/a   n/a      171   6,699      48,719  run21_router_markers.rst
22  GDS, whole sign-off, TAPS 9 bbd7d54      +11.3   0      +10.3 0        0     8,216      60,397  run22_nine_tap.rst
23  release 1.3, clean clone   bbd7d54      +11.3   0      +10.3 0        0     8,216      60,397  run23_release13.rst
24  release 1.4, TAPS 5       937e9d5      +7.9    0      +9.8  0        0     6,726      49,102  run24_release14.rst
24  release 1.4, TAPS 9       937e9d5      +17.8   0      +9.9  0        0     8,191      60,093  run24_release14.rst
=== =========================== ============ ======= ====== ===== ======== ===== ========== ======= ============================

Run 03 differs from run 02 only in the top's ``TAPS`` (set in commit
99f0320). Run 04's timing is after the clock tree with placement
parasitics; its DRC column is the router's count when it was stopped.
Run 05's timing is sign-off's, with extracted parasitics, worst over the
``func`` and ``shift`` modes at SS and FF.
Runs 06 and 07 take the fixed outline, the scan port buffers and the
supply grid; run 07 adds the crossing bounds of the framing-error
handshakes and the ECO stage, and its whole sign-off run ends SIGNOFF PASS.
Run 08 is the release run from a clean checkout, with the release bars; it
repeats run 07 exactly. Run 09 measures release 1.0's power by group and
its hold and clock buffers by class, with no flow run. Run 10 is the first
two routes of release 1.1's tree (10b's figures in the row, from the ECO
stage's own timing with the flow SDC, both corners). Run 11 failed sign-off
on an ECO that left three buffers open; run 12 is its ECO again with the
clock pad, ends SIGNOFF PASS, and recorded runs/signoff.csv (sign-off's
placed-cell count). Run 13 is release 1.1's release run from a clean
checkout, with the release bars; it repeats run 12 exactly.
Run 14 is the first run of release 1.2's base layers (48 spare groups,
chains balanced by the chain table); it signed off but failed the own
clock report (skew 92.9 ps). Run 15 holds the tree during repair and
passes it; its mean ``core_clk`` arrival led to a new ECO pad. Run 16 is
release 1.2's release run from a clean checkout, with the new ECO pad and
the release bars.
Runs 17 and 18 are metal revision 1 (release 1.2.1) on run 16's database,
with the RTL of b5bff90 patched by eco/rtl.patch. Run 17's DRC column is
the router's markers left in its attempts (0 in the last, at commit
f01ae4a, which passed sign-off's slack check and failed its slew limit;
its slack figures were not kept). Run 18
is the release run from a clean checkout, with the slew buffers, which
routed every signal net again. Runs 19 and 20 route only the touched nets
with every other wire held. Run 19's figures are sign-off's on its first
held route, which failed the routing and DRC checks on corner spacing; its
DRC column is the router's own check after the splice (22 corner markers
on the first route, 2 after its corner patches). Run 20 is the release run from a clean
checkout, with corner patches and released nets.
Run 21 reads release 1.2's final database only; its DRC column is the
router's own check over the whole die, whose markers all lie at the check's
tile edges. Run 22 is the nine-tap derivative (variant ``t9``, RTL of
bbd7d54 with ``DNR_TAPS9``) in the development tree; its figures are
sign-off's on the database after the ECO stage with 10 ps targets.
Run 23 is release 1.3's release run from a clean checkout at commit
e3e1a51, over all three configurations; its derivative's final DEF is
byte for byte run 22's, and its five-tap final DEFs equal release 1.2's
and 1.2.1's digests.
Run 24 is release 1.4: both blocks laid out again on a new machine from
the RTL of 937e9d5 (the commit at a core reset repaired, and release
1.2.1's function in the RTL at five taps), in the development tree with
``build/`` linked to an empty folder; its figures are sign-off's on the
final databases, with the five-tap block's second clock pad.
