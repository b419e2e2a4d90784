# potoroo-dnr

potoroo-dnr is a joint bilateral denoiser for two-frequency iToF phasors.
It takes one pixel a cycle within a stripe line, forms a 3x3 window from two
rows of history held in six single-port SRAM macros, weights the taps of a
cross of five (the full nine at `TAPS = 9`) by the combined distance of both
frequencies and by position, and returns the normalized I and Q of both
frequencies 24 cycles later. A sticky framing-error status tells the chip
when the stream's line markers disagree with the programmed geometry. It is
hardened as one flat ASAP7 block, `potoroo_dnr`, for 1.0 GHz at SS, 0.63 V,
100 C.

**Status: release 1.4, the five-tap block and the nine-tap derivative with
the commit at a core reset repaired, released as commit 9bbf329 (run 24).**

In release 1.4 the core's request synchronizer is no longer cleared by the
core reset, so a commit that is pending at a core reset is applied at the
first start of frame after it. Before, that start of frame, taken at the
first `s_axis_tready`, ran with the old settings and the commit went to the
stripe after it. Both blocks were laid out again from the RTL:

- The five-tap block carries release 1.2.1's function (the access-error bit
  of `STATUS`, `ID` 0xD515), now in the RTL behind the top's `REVISION`
  parameter, on release 1.2's floorplan, die, pins and supply straps.
- The nine-tap derivative keeps release 1.3's function (`ID` 0xD509, no
  access-error bit) on its own outline of 181.44 x 120.96 um (`make
  final-t9`, configuration `potoroo_dnr_t9`).

Run 24 built both from the RTL in the development tree at the build inputs
of commit 9bbf329. `SIGNOFF_ARGS=--record make signoff` passed all 35 rows
(SIGNOFF PASS on both configurations, 29 pass each), and
`make commit-reset-check` showed the new test passing on the RTL and
failing on it with the old reset, at five and nine taps. `make
handoff-check` (the five-tap block judged as a drop-in against release
1.2's views, as release 1.2.1 was) and `make handoff-check-t9` passed
(CHECK PASS), and `signoff run --release` at commit 9bbf329 ended SIGNOFF
PASS on both configurations (`potoroo_dnr`: 30 pass, faults 24 of 24;
`potoroo_dnr_t9`: 30 pass, faults 1 of 1; lock and record passed in each).
A second build from a clean clone of 9bbf329 gave both final DEFs byte for
byte.

Releases 1.2 (commit f86c20b), 1.2.1 (commit 000cd41) and 1.3 (commit
e3e1a51) build at commit 0fdfc0d, where `make def-check` holds release
1.2's and 1.2.1's final DEFs to their digests; releases 1.0 (81897ba) and
1.1 (501ded5) build from their commits. Release 1.2.1's metal-revision
scripts and patches stay in the tree, outside the build and CI, and run at
commit 0fdfc0d (`make final-m1`): eco/ (the patches, the patch's mapping
and its spare lists, eco/design_m1.json), flow/metal_eco.tcl,
flow/eco_held_route.tcl, flow/eco_splice.tcl, flow/eco_check.tcl,
flow/eco_wires.tcl, signoff/potoroo_dnr_m1.toml and the fault scripts that
it names.

![Routed five-tap block: SRAM macros dark, registers coloured by unit, spare groups black, logic grey](runs/run24_routed.png)

Routed five-tap block of release 1.4 (run 24). Registers are coloured by
unit: blue the frequency 0 slice, purple the frequency 1 slice, red the
phase unit, olive the line buffer, yellow the configuration registers and
the ring node. The short black bars are the 48 spare groups, all free;
grey cells are logic, dark blocks the SRAM macros.

![Routed nine-tap derivative, drawn the same way](runs/run24_routed_t9.png)

Routed nine-tap derivative of release 1.4 (run 24): the six macros keep the
five-tap block's x positions, the slices hold nine taps' registers, and the
54 spare groups lie on a 9 x 6 grid.

## Targets and measured results

Figures of the five-tap block come from run 24's sign-off run and own
checks (`make signoff`); release 1.2.1's (run 20) follow in brackets where
they differ. TAPS 9 placement figures come from run 02.

| Target | Specification | Measured (release 1.2.1) | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | setup met, worst slack +7.9 ps (func, SS; +12.6); shift +638.0 ps (+626) | run 24, signoff slack |
| Hold | met at every corner | worst +9.8 ps (FF; +8.4), TNS 0 everywhere | run 24, signoff slack |
| Sustained throughput within lines | 1 pixel/cycle | 1.000 | run 24, bench workload run |
| Latency, interior windows, on the pins | 24 cycles | 24 in every run | run 24, bench |
| Commit at a core reset | applied at the first start of frame after the reset | `commit_reset`: 20 stripes B after a core reset, each wholly with set B, its start pixel taken at the fourth edge after the pin rose; fails on the RTL with the old reset (`make commit-reset-check`, 6 of 6 builds as required) | run 24, signoff bench, commit-reset-check |
| Size | about 50,000 cells; TAPS 5 to 9 nearest | 44,587 logic cells at TAPS = 5 (57,409 placed at 9); 46,409 after synthesis (46,099); 49,102 placed in sign-off (48,719), of which 576 spares | runs 02, 24 |
| Spare cells | grid within 15 um of every logic cell; 0.5% to 1.5% of the logic area; none SLVT | 48 groups, 576 cells, 67.9 um2 (1.02%); worst distance 11.64 um; 0 SLVT; all free | run 24, spare check |
| Outline | 3:2, fixed at freeze; 18,923 to 18,924 um2 | 168.48 x 112.32 um, 18,923.7 um2 | run 24, signoff goals |
| Utilization after the scan swap | 54% (band 52% to 56%) | 54.87% (54.78%) | run 24, floorplan check |
| Clock insertion / skew at SS | 350 ps / 80 ps | 318.7 ps / 51.1 ps (327.0 / 69.4; make clock_report); sign-off skew 46.6 ps | run 24 |
| Clock-pin slew at TT | 60 ps | 43.5 ps (44.7) | run 24, signoff clocks |
| SLVT share | at most 25% | 3.85% of cells (3.97%) | run 24, make slvt-share |
| Static IR drop | 3% per rail | 1.72% (12.0 mV) VSS, 1.70% VDD | run 24, signoff ir |
| Power on the workload | 1.2: at most 60.8 mW | 60.32 mW at TT (60.31), macros 33.1 mW (estimate) | run 24, signoff power |
| Slew, capacitance | Liberty's limits | 0 pins over; worst slew 282.2 ps against 320 | run 24, signoff electrical |
| Routing layers | signals M1-M7, power M8-M9 | pass; 0 opens, 0 violations, 0 shorts | run 24, signoff routing |
| DRC, LVS, antennas | clean | pass (ASAP7 has no antenna rules) | run 24 |
| Bench coverage | 90% lines and branches | lines 100%, branches 98.8% | run 24, signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | run 24, signoff mutants |
| Scan chains | 16, by clock, longest at most ceil(core_clk flops / 14), ring chains within one | 0-13: 378 or 379 (limit 379), 14 and 15: 336 and 337 (336); 16 of 16 shift | run 24, floorplan check, make scan-shift |
| Slice registers | within 1 um of their sites | 1,776, worst 0.000 um at every stage | run 24, slice_report |
| Four-state run | no control output unknown after reset | clean | run 24, make fourstate |
| Drop-in for release 1.2 and 1.2.1 | same die, pins, straps; mean core_clk arrival and clock-tree arcs within 10 ps of release 1.2's views; every port budget met at the Liberty models' pins, model within 1 ps of the block | met, CHECK PASS: die, pins, straps, LEF, models, plain SDC and port budgets pass (worst func budget slack 8.1 ps setup on `s_axis_tvalid` at SS, 16.3 ps hold on `scan_out[1]` at FF; largest model above block +0.5 ps); mean core_clk arrival +0.7 ps at SS (-1.2 TT, -1.9 FF); 0 of 48 clock-tree tables over 10 ps (largest -8.4 ps); 2,495 port-arc tables moved over 10 ps (listed) | run 24, make handoff-check |

The nine-tap derivative from the same run, with release 1.3's figures (run
23) in brackets:

| Target | Specification | Measured (release 1.3) | Source |
|---|---|---|---|
| Core clock at SS | 1.0 ns | setup +17.8 ps func (+11.3); shift +635.5 ps (+645) | run 24, signoff slack |
| Hold | met at every corner | +9.9 ps at FF (+10.3) | run 24, signoff slack |
| Throughput, latency | 1 pixel/cycle, 24 cycles | 1.000, 24 in every run; the bench read `ID` 0xD509 and ran the `taps9` vectors | run 24, signoff bench |
| Commit at a core reset | applied at the first start of frame after the reset | `commit_reset` passes at revision 0, and fails with the old reset | run 24, signoff bench, commit-reset-check |
| Size | ceiling 120,000 cells | 57,436 after synthesis (57,483); 60,093 placed without taps, fill and decap (60,397) | run 24 |
| Outline | 3:2 at 54%, derived once | 181.44 x 120.96 um (21,946.98 um2, locked goal 21,946 to 21,947); 53.89% after the scan swap (53.92%) | plan, run 24, signoff goals |
| Clock insertion / skew at SS | 350 ps / 80 ps | 308.6 / 62.7 ps (304.8 / 61.4); sign-off skew 58.1 ps | run 24, make clock_report-t9 |
| Clock-pin slew at TT | 60 ps | 49.3 ps (51.8) by the clock report; sign-off 50.0 ps (52.5) | run 24 |
| SLVT share | at most 25% | 3.40% (3.60%) | run 24, make slvt-share |
| Static IR drop | 3% per rail | 2.32% (16.3 mV) VDD, 1.51% VSS (2.34%, 1.53%) | run 24, signoff ir |
| Power on the workload at TT | none beyond the IR drop | 66.53 mW (66.50), macros 33.1 mW | run 24, signoff power |
| Spare cells | within 15 um, 0.5% to 1.5%, none SLVT | 54 groups, 648 cells, 0.94%; worst distance 12.01 um | run 24, spare check at every stage |
| Scan chains | 16; core chains at most ceil(core_clk flops / 14) | 14 of 431 or 432 (limit 432), ring chains 359 and 360; 16 of 16 shift | run 24, make scan-shift |
| Slice registers | within 1 um | 2,314, worst 0.000 um at every stage | run 24 |
| Routing, DRC, LVS | clean, M1 to M7 | pass, 0 violations | run 24 |
| Coverage, mutants | 90%; 85% of 30, 70% of 20 | lines 100%, branches 98.7% (99.7%, 98.1%); 28 of 30, 18 of 20 | run 24 |
| Four-state run | clean | clean at nine taps (`make fourstate-t9`) | run 24 |
| Hand-off views | LEF, Liberty, plain SDC; every port budget met at the models' pins, model within 1 ps | CHECK PASS, no drop-in reference; worst func budget slack 24.1 ps setup (`m_axis_tready`, SS) and 18.3 ps hold (`scan_in`, FF); largest model minus block +0.4 ps; mean `core_clk` arrival 263.5, 201.8, 167.9 ps at SS, TT, FF | run 24, make handoff-check-t9 |

The flat timing of the one level is the level's own: there is no hierarchy.
Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## Closed and open

Closed:

- Specification, interface and review table (doc/), with the bit-exact model
  and its tests (model/), and the bench's vectors (tests/cases/, generated).
- Full RTL at TAPS = 9 and 5; TAPS = 5 is the block's setting, chosen by
  placed cell count (run 03). The framing-error status (review finding D1)
  is the one change after freeze.
- The self-checking bench: twelve runs pass at both tap counts, including
  short stripes, STATUS reads and clears, and a reset-size 512 x 960 stripe
  checked by a CRC of all its results; an SRAM access monitor checks every
  macro access against the specification.
- Constraints for `func`, `shift` and the flow; the flow from RTL to GDS with
  a fixed outline, scan swap, stitching and port buffers, bit-slice
  placement, a clock tree within budget, a supply grid sized from the
  macros' currents, routing, and a scripted ECO stage on the routed database.
- The whole sign-off run on run 07's GDS: SIGNOFF PASS (runs/signoff.csv
  recorded from it); the release run from a clean checkout with the release
  bars, run 08: SIGNOFF PASS, the same figures.
- Own checks, each seen to fail on a planted fault ([[fault]] entries):
  floorplan and scan targets, slice registers at every stage, clock report,
  scan shift through all 16 chains, SLVT share, four-state run, bench
  vectors, and the hand-off check.
- Hand-off views and integration notes: `make handoff`, doc/integration.rst.
- Release 1.1 (runs 09 to 13): release 1.0's power by group and its
  hold and clock buffers by class (`make breakdown`); the smaller clock
  tree, scan reorder, hold margins by class (`make hold-compare`), earlier
  SRAM clock, power recovery and clock pads; run 12 signed off at 60.1 mW,
  and run 13, the release run from a clean checkout, repeated it exactly
  and ended SIGNOFF PASS with the release bars. Plain SDC files checked in a bare `sta`
  session, `shift` Liberty views with the scan arcs, the resets' setup
  arcs, the port budgets judged at the Liberty models' pins (with a fault
  that tightens one), and a reference table of release 1.0's views that
  `make handoff-check` compares against; the port-arc changes against 1.0
  are listed in doc/integration.rst for the top level.
- Release 1.2 (runs 14 to 16): 48 spare groups placed and fixed after
  global placement (flow/spares.tcl), with a spare check at every stage and
  two planted faults; scan chains by clock from one table
  (constraints/scan_chains.tsv) read by the stitch, the constraints, the
  floorplan check, the scan-shift bench, the hand-off check and `make
  chain-table-check`; the clock tree held during timing repair; Liberty
  models whose setup and hold arcs carry the block's derate, every port
  judged against the block's own slack, and the drop-in judged against
  release 1.1's views. Sign-off's equiv, rtl, gatesim and crossings checks
  passed on the placed netlist with the spares before the first route
  (run 14). Run 16, the release run from a clean checkout, ended SIGNOFF
  PASS with the release bars.
- Release 1.2.1, metal revision 1 (runs 17 to 20): the access-error status
  and the `ID` revision as patches in eco/ (RTL, bench, model), the patched
  bench with its mirror of the access-error rule and an access test, the
  patch mapped onto the spare masters by Yosys, and a scripted metal-only
  ECO (`flow/metal_eco.tcl`) that rewires release 1.2's spares and buffers
  patch nets over the slew limit with spare `BUFx4`. The held route
  (`flow/eco_held_route.tcl`, `eco_splice.tcl`, `eco_check.tcl`): the
  touched nets routed with every other net held as special wires, a pin
  access screen of the used spares before the route, the wiring spliced
  into the rewired database, the router's own check with every net
  regular, corner patches, and rounds that release a held signal net only
  where a marker is left (clock and supply nets never). The spare check
  holds the used spares to eco/used_spares.tsv; the revision's own sign-off
  configuration with a [frozen] table; `make signoff` over both
  configurations; hand-off views judged against a reference table of
  release 1.2's; the net comparison with release 1.2's final DEF fails on
  any other net's new wiring. Sign-off's equiv, rtl, structure, crossings,
  frozen and gatesim checks passed on the rewired netlist before its route
  (runs 19 and 20). Run 20, the release run from a clean checkout:
  `make signoff` 26 of 26 rows in one run, the drop-in for release 1.2
  met, and `signoff run --release` SIGNOFF PASS on both configurations.

- Release 1.3, the nine-tap derivative (runs 21 to 23): the configuration
  `potoroo_dnr_t9` with the locked limits, design_t9.json and the define
  `DNR_TAPS9`, which alone sets the top's default `TAPS`; `make
  netlist-check`, which holds the five-tap netlist to release 1.2's and
  fails on a planted change; the four-state run at nine taps; the flow
  variant `t9` on an outline derived from its netlist, with the floorplan
  check, the spare grid and the IR supply points taken from the variant's
  own figures (review findings F1 to F5); an ECO stage that times port
  paths as sign-off does and repairs the derivative's routed slack below
  10 ps; the derivative's whole sign-off run SIGNOFF PASS (run 22). The
  router's own markers on release 1.2 were classified (run 21): all lie at
  the check's tile edges and none is a spacing error in the GDS. The
  derivative's outline goal is in the locked limits. `make def-check` holds
  release 1.2's and 1.2.1's final DEFs to committed digests, as a row of
  `make signoff`, and fails on a planted change (fault
  `release12_def_changed` in `potoroo_dnr_m1`, run in every sign-off run of
  the revision). Run 23, the release run from a clean checkout: `make
  signoff` 44 of 44 rows in one run, the three hand-off checks CHECK PASS,
  and `signoff run --release` SIGNOFF PASS on all three configurations.
  These release 1.2, 1.2.1 and 1.3 items hold at commit 0fdfc0d.

- Release 1.4 (run 24): the request synchronizer runs through the core
  reset, in both blocks; release 1.2.1's function in the RTL behind
  `REVISION`; the bench reads the metal revision from `ID` and runs the
  access test in sign-off's bench (`+test=config +access`); the
  `commit_reset` test (three cases, five pin phases, at both tap counts and
  revisions) and `make commit-reset-check`, in CI and `make signoff`, which
  fails the test on the RTL with the old reset; faults
  `commit_reset_request_cleared` in both configurations,
  `access_clear_without_data` and `handoff_clock_tree_shifted`; ECO targets
  of 10 ps for both blocks; `make netlist-check` holds the five-tap netlist
  to release 1.4's. Both blocks laid out again; `make signoff` 35 of 35
  rows (run 24).

Open:

- The flow's repairs at placement, after the tree and at global route time
  the port capture registers and SRAM inputs without the 30 ps setup
  uncertainty, because their own hold uncertainty (the hold classes)
  replaces the clock's setup one at those pins. Only the ECO stage puts it
  back (run 22). Every release so far, 1.4 included, was made that way and
  passes sign-off.
- `ID` does not tell release 1.4 from release 1.2.1 (five taps) or 1.3
  (nine taps). Software that must also run on those releases waits for
  `pending` to clear before it sends the first stripe after a core reset.
- RTL simulation has no delays, so the core reset synchronizer always takes
  its second edge there, and the `commit_reset` test does not see the case
  in which it takes its third (the start pixel one edge later). Sign-off's
  gatesim runs the bench on the netlist without delays too.
- The router's own check finds 171 markers on release 1.2's final database
  and 227 on release 1.3's, at the check's tile edges (run 21, run 22;
  run 23's final DEF is byte for byte run 22's);
  none is a spacing error in the GDS. Release 1.4's final databases were
  not put through the check or the deck's rules below. The deck's `M4.S.5` (parallel run on
  adjacent M4 tracks), a rule that sign-off lists as broken by stock blocks
  and does not judge, has 1,086 markers on release 1.2's die, two of them at
  router corner markers, with 28 of `M4.S.3` and 10 of `M4.S.4` (tip to
  tip), which sign-off does not judge either. Over the whole die of the
  derivative's final database, release 1.3's, the deck's M2 to M4 rules find
  1,662 `M4.S.5`, 35 `M4.S.3` and 23 `M4.S.4` markers and none on M2 or M3
  (run 23; its first route in run 22: 1,686, 35 and 21). The deck's rules
  ran from a scratch copy outside the repository, so no make target
  repeats these counts.
- `potoroo_dnr_t9` lists one fault of its own (`commit_reset_request_cleared`);
  the other own checks that it shares with the five-tap block are seen to
  fail on faults planted in the five-tap block.
- The hand-off build does not stop if the final database changes while it
  runs, and it does not count OpenSTA's STA-1651 warnings (a SPEF net that
  the netlist does not have) as a failure. In run 24 each view was built
  after its final database and no STA-1651 warning was written.
- Release 1.2.1's metal-revision scripts, which run at commit 0fdfc0d,
  carry these weaknesses (the next four items).
- The held route's pin access screen is a necessary check, not a
  sufficient one: it finds a clear via place on every pin of the nine
  spares in eco/spares_excluded.tsv, and with them free the held route
  shorted at two of them (run 19). The nine stay out; the cause of their
  shorts in run 17 was not found.
- The router does not judge corner spacing against the held special wires.
  The flow finds such markers with the router's own check after the splice
  and patches or reroutes them (run 20: 23 patches, 2 held nets released),
  but a corner marker that neither a patch nor 8 rounds remove stops the
  flow.
- The held route's scripts repeat about 30 lines, the reading of the list
  of nets with new wiring and of the box of the routed wiring, in
  flow/eco_splice.tcl and flow/eco_check.tcl, and its two fault scripts
  repeat their walk of a DEF's NETS section (`duplicates`). They are left
  as they were when release 1.2.1 was made from them.
- The patch is written by hand at the ring node's register boundary
  (eco/patch.v) from the patched RTL's new terms, not cut from the patched
  RTL's synthesis; sign-off's equiv proves the result against that
  synthesis.
- Release 1.4 adds two repeats (`duplicates`):
  tests/faults/handoff_clock_tree_shifted.sh is a copy of the revision's
  fault script for the five-tap views, and the bench's two ring-reset tasks
  (from release 1.2.1's bench) share 12 lines.
- Two mutants of the access-error logic survive the access test (the
  clear's ``~expect_data`` term, and set and clear swapped in priority); an
  induction proof in a scratch session for release 1.2.1 showed both
  equivalent under the ring protocol, and it is not part of the project.
  The logic is the same in release 1.4's RTL.

- Release 1.2's Liberty models differ from 1.1's in 1,864 port-arc tables
  by more than 10 ps. Most are setup and hold arcs, which now carry the
  derate, and the resets' setup arcs, which now carry the 1 ns crossing
  bound; the clock-to-output tables moved by 32.7 ps at most
  (`s_axis_tready`, SS). This is listed, not judged. A top level timed with
  1.1's models must be timed again with 1.2's.
- Through the models, outputs read 13 to 45 ps worse than in the block's
  own timing (the block's clock reconvergence credit against the reference
  register, which a model cannot carry), and the resets read 28 ps
  (`core_rst_n`) and 597 ps (`ring_rst_n`) worse. Pessimistic, so the
  budget part passes them; listed so that the top level knows the margin.
- The hand-off check measures the models' setup and hold values the way the
  writer does, so their agreement shows the tables were written and
  interpolate, not that the method is right. The method was checked once:
  without the derate it matched `write_timing_model` within 0.001 ps. The
  clock-transition dimension of the setup and hold tables assumes that data
  and clock slew add; the measured residual was at most 0.5 ps.
- The budget part counts each port delay from the reference register's
  derated late or early arrival, as the block's own sign-off does, not from
  the mean arrival that the plain SDC states; counted from the mean, every
  input would read 14 to 21 ps better through the models than in the
  block.
- The spare flip-flops share leaf buffers with the block's other ungated
  registers, some up to 46 um away, so their leaf wires are long (0.10 mW
  for the 10 leaf drivers with their wires). Their skew is inside the
  clock report's bound.
- The scan-shift bench runs `ring_clk` at 12 ns, not the 10 ns of shift
  mode, so that a chain shifted by the wrong clock drops or repeats bits in
  a netlist without delays.
- The resets have no recovery or removal arc to compare: both are sampled
  as data by a synchronizer's first stage, so the hand-off check compares
  their setup arc. The `ring_clk` mean arrival is reported, not judged.
- The tree stage's estimate of the mean clock arrival did not predict the
  routed one for the new tree (two routes with the same estimate read
  4.1 ps early and 14.6 ps late, run 10); the pad is set on the routed block.

- Mutants that survive sign-off's draw. Normalizer survivors 7 and 28 give
  the same output as the design on every input they can move
  (`make units-mutants`, 103,640,625 records), so they are equivalent.
  The derivative's draw (`potoroo_dnr_t9`, runs 22 to 24) numbers the same
  two mutations 6 and 25 (bit 4 of row 3's partial product and the sign at
  bit 13, both in `u_norm_f0`'s Q path); the normalizer has no `TAPS`
  parameter, and the equivalence run's records cover the nine-tap totals
  (0 to 2232) too (tests/units/README.md). Control survivors 105 (one stage's clock gate not opened by reset) and
  107 (a line-buffer flag's reset value) left no mark at the pins or at
  the SRAM pins in any reset sequence the bench tried (50 core resets over
  streaming, stalled and draining stripes). By reasoning, not by proof: the
  stage's contents belong to a slot whose valid bit the reset clears, and
  the flag's wrong first value is overwritten before any window reads it.
- Not tested: that a core reset drops a framing event still crossing, and
  "set wins over clear" is checked only for events at or after the
  clearing edge.
- The hand-off check measures the Liberty models' clock-to-output tables
  the way it reads the block, so their agreement shows the tables were
  written and interpolate, not an independent characterisation; the clock
  latency arcs are compared against release 1.1's. The plain SDC holds one
  reference register a clock for every corner.
- `make handoff` takes about 26 minutes with `make -j2` (about 50 serial),
  since each model's setup and hold values are measured in a session of
  their own.
- DRC runs on 41 of the die's 204 windows (sign-off's sample); 22,459
  markers lie in rules that stock blocks break too and are not judged.
- The SRAM macros have typical-only timing views: their paths, the power and
  the block's Liberty models are estimates.

## Using the repository

Tools that the project needs, all installed on the build machine: Yosys
(with `read_slang`), Verilator, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), KLayout, Python
3 with pytest and NumPy, GNU make, and the sign-off command `signoff`, which
judges every result of the project.

The test command, which CI runs on every change:

    make ci

It runs the model's tests, the vector check, the chain table check, the unit
regression, sign-off's bench, coverage and mutants on the five-tap block,
the commit-at-reset check (`make commit-reset-check`), the five-tap flow to
placement with `signoff run --early` on the placed database, and the
nine-tap derivative's synthesis with `signoff run --early` on its
synthesized netlist, which CI does not place (`make early-ci-t9`).

The whole sign-off, from a clean checkout to GDS for the five-tap block and
the nine-tap derivative, the sign-off command on each and every own check,
with one summary table at the end (hours):

    make signoff

The hand-off views for the chip top level, into `build/handoff/` (and
`build/handoff_t9/`), and the check that reads them back (`-j2` halves the
views' time):

    make -j2 handoff
    make handoff-check

Other targets:

| target | what it does |
|---|---|
| `make model-test` | the reference model's own tests |
| `make cases-check` | regenerates the bench vectors and compares them with tests/cases |
| `make sim` | builds the bench in Verilator and runs every run of design.json |
| `make sim-taps5`, `sim-taps9` | the design at either tap count against its own vectors (metal revision 1 at both) |
| `make commit-reset-check` | the commit-at-reset test (`+test=commit_reset`) at five and nine taps and at revision 0: it must pass on the RTL and fail on a copy with the request synchronizer cleared by the core reset |
| `make bench` | `signoff run --only lock,design,bench` |
| `make units`, `units-full` | the datapath unit regression (quick; exhaustive) |
| `make units-mutants` | the surviving normalizer mutants against the design, over every input they can move |
| `make synth` ... `route`, `eco`, `final` | the five-tap flow, stage by stage, into build/flow |
| `make final-t9`, and `synth-t9` ... `eco-t9`, `clock_report-t9`, `slice_report-t9`, `spare_report-t9` | the nine-tap derivative's flow and own checks (build/flow/.../t9) |
| `make fourstate`, `fourstate-t9` | four-state Icarus run of the elaborated RTL (design.json, design_t9.json) |
| `make stage-report` | worst slack of every pipeline stage after synthesis |
| `make clock_report`, `scan-shift`, `slvt-share`, `slice_report` | own checks on a database |
| `make -f flow/flow.mk spare_report CHECK_STAGE=6_final` | the spare check on a stage's database |
| `make chain-table-check` | the sign-off configuration's scan port entries against the chain table |
| `make breakdown` | power by group and hold and clock buffers by class, from a sign-off run |
| `make cell-kinds`, `ir-map` | cells by kind and flavor; drop maps of the last sign-off run |
| `make -j2 handoff-t9`, `handoff-check-t9` | the nine-tap derivative's hand-off views and their check, without a drop-in reference |
| `make netlist-check` | the five-tap synthesized netlist, without source attributes, against release 1.4's digest (flow/netlist_taps5.sha256); a row of `make signoff` |
| `make router-markers` | the router's own check over a box (`BOX`) or the whole die of a database (`ODB`), classified by rule and layer |

`build/` is a scratch folder. Every result can be rebuilt from the committed
files with `make`.

## Documents

- doc/plan.rst: the specification, pipeline, floorplan, supply grid and clocking.
- doc/interface.rst: ports, ring packets, registers, the framing-error and access-error status.
- doc/design_review.rst: the review findings and the test that covers each.
- doc/integration.rst: notes for the owner of the chip top level.
- doc/release_notes.rst: the release record.
- runs/: the table of runs and a record of each run that decided something.
