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

**Status: signed off, release 1.1.** The release run from a clean checkout
beside the locked limits (run 13: `make signoff`, `make handoff
handoff-check`, then `signoff run signoff/potoroo_dnr.toml --release`)
ended SIGNOFF PASS, with lock judged and passing and all 16 planted
faults caught; released as commit 501ded5
(doc/release_notes.rst). Release 1.1 keeps release 1.0's RTL (commit
b5bff90), function, die, pins, supply straps, chain lengths and mean
`core_clk` arrival, with a smaller clock tree, a scan reorder after the
tree, hold margins by class, an earlier SRAM clock, power recovery before
routing and a clock pad: power on the workload is 60.1 mW against 65.6 mW,
the logic 27.1 mW against 32.5 mW (16.8% lower). Its Liberty models' port
arcs differ from 1.0's, since the new tree clocks each port register at
another point; the port budgets hold at the models' pins at every corner,
and doc/integration.rst lists the changed arcs for the top level.
Release 1.0 (run 08, commit 81897ba) can still be rebuilt from its commit.
signoff/pending is empty.

![Routed block: SRAM macros dark, registers coloured by unit, logic grey](runs/run12_routed.png)

Routed database of run 12, which run 13 repeated exactly. Registers are
coloured by unit: blue the frequency 0 slice, purple the frequency 1 slice,
red the phase unit, olive the line buffer, yellow the configuration
registers. Grey cells are logic, dark blocks the SRAM macros.

## Targets and measured results

Sign-off figures come from the release run, run 13 (RTL of commit b5bff90,
flow of commit e9f3b4c, from a clean checkout), whose layout equals run
12's byte for byte; own checks come from the same database. Release 1.0's
figure follows where it differs (run 07). TAPS 9 placement figures come
from run 02.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | setup met, worst slack +8.5 ps (func, SS; 1.0: +16.8); shift +633 ps | run 13, signoff slack |
| Hold | met at every corner | worst +9.8 ps (FF; 1.0: +13.7), TNS 0 everywhere | run 13, signoff slack |
| Sustained throughput within lines | 1 pixel/cycle | 1.000 | bench, workload run |
| Latency, interior windows, on the pins | 24 cycles | 24 in every run | bench |
| Size | about 50,000 cells; TAPS 5 to 9 nearest | 44,299 logic cells at TAPS = 5 (57,409 placed at 9); 48,065 placed in sign-off (1.0: 50,284) | runs 02, 13 |
| Outline | 3:2, fixed at freeze; 18,923 to 18,924 um2 | 168.48 x 112.32 um, 18,923.7 um2 | run 13, signoff goals |
| Utilization after the scan swap | 54% (band 52% to 56%) | 54.78% (floorplan, unchanged) | run 13, floorplan check |
| Clock insertion / skew at SS | 350 ps / 80 ps | 323 ps / 68 ps (make clock_report); sign-off skew 63 ps | run 13 |
| Clock-pin slew at TT | 60 ps | 43.1 ps (1.0: 36.7) | run 13, signoff clocks |
| SLVT share | at most 25% | 4.02% of cells | run 13, make slvt-share |
| Static IR drop | 3% per rail | 1.72% (12.0 mV) worst rail | run 13, signoff ir |
| Power on the workload | 1.1: at most 62.3 mW, logic 10% below 1.0 | 60.1 mW at TT, logic 27.1 mW (1.0: 65.6 and 32.5), macros 33.1 mW (estimate) | run 13, signoff power; make breakdown on run 12 |
| Slew, capacitance | Liberty's limits | 0 pins over; worst slew 287 ps against 320 | run 13, signoff electrical |
| Port buffers | every switching port | 0 ports without one | run 13, signoff electrical |
| Routing layers | signals M1-M7, power M8-M9 | pass | run 13, signoff routing |
| DRC, LVS, antennas | clean | pass (ASAP7 has no antenna rules) | run 13 |
| Bench coverage | 90% lines and branches | lines 99.7%, branches 98.1% | run 13, signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | run 13, signoff mutants |
| Scan chains | 16, shift through, 1.0's lengths | 16 of 16 on the routed netlist; lengths equal 1.0's | run 13, make scan-shift, handoff-check |
| Slice registers | within 1 um of their sites | worst 0.000 um at every stage | run 13, slice_report |
| Four-state run | no control output unknown after reset | clean | run 13, make fourstate |
| Drop-in for 1.0 | same die, pins, straps, chain lengths; mean core_clk arrival within 10 ps; port budgets met at the Liberty models' pins | die, pins, straps, chains equal; mean +0.9/-0.8/-2.0 ps at SS/TT/FF; budgets: worst setup +65.7 ps, hold +34.7 ps at the models' pins; 1,359 of 4,536 port-arc tables moved over 10 ps (listed, not judged) | run 13, make handoff-check |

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

Open:

- Release 1.1's Liberty models differ from 1.0's in 1,359 of 4,536
  port-arc tables by more than 10 ps (largest +40 ps, `ring_out_data`
  clock to output at SS). This is listed, not judged: the port budgets,
  counted from the mean arrival that is held, are met at the models' pins.
  A top level timed with 1.0's models must be timed again with 1.1's.
- The Liberty models carry no on-chip-variation derate: a parent's derate
  does not reach their setup and hold arcs, so they read a port group's
  worst input setup up to 65 ps better (`m_axis_tready`, SS) and hold up
  to 40 ps better than the block's own derated timing (run 13). The
  hand-off check prints both figures.
- Chain 15 (the `ring_clk` flip-flops) holds 668 flip-flops against 350 or
  351 in the others, so it sets the shift time: 668 shift cycles a load
  where 351 would do, 317 more (3.2 us at the 100 MHz shift clock).
- The resets have no recovery or removal arc to compare: both are sampled
  as data by a synchronizer's first stage, so the hand-off check compares
  their setup arc. The `ring_clk` mean arrival is reported, not judged.
- The tree stage's estimate of the mean clock arrival did not predict the
  routed one for the new tree (two routes with the same estimate read
  4.1 ps early and 14.6 ps late, run 10); the pad is set on the routed block.

- Mutants that survive sign-off's draw. Normalizer survivors 7 and 28 give
  the same output as the design on every input they can move
  (`make units-mutants`, 103,640,625 records), so they are equivalent.
  Control survivors 105 (one stage's clock gate not opened by reset) and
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
  latency arcs are compared only against release 1.0's. The plain SDC holds
  one reference register a clock for every corner, within 1 ps of each
  corner's pick on run 13.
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

The whole sign-off, from a clean checkout to GDS, the sign-off command and
every own check, with one summary table at the end (hours):

    make signoff

The hand-off views for the chip top level, into `build/handoff/`, and the
check that reads them back:

    make handoff handoff-check

Other targets:

| target | what it does |
|---|---|
| `make model-test` | the reference model's own tests |
| `make cases-check` | regenerates the bench vectors and compares them with tests/cases |
| `make sim` | builds the bench in Verilator and runs every run of design.json |
| `make sim-taps5`, `sim-taps9` | the design at either tap count against its own vectors |
| `make bench` | `signoff run --only lock,design,bench` |
| `make units`, `units-full` | the datapath unit regression (quick; exhaustive) |
| `make units-mutants` | the surviving normalizer mutants against the design, over every input they can move |
| `make synth` ... `route`, `eco`, `final` | the flow, stage by stage, into build/flow |
| `make fourstate` | four-state Icarus run of the elaborated RTL |
| `make stage-report` | worst slack of every pipeline stage after synthesis |
| `make clock_report`, `scan-shift`, `slvt-share`, `slice_report` | own checks on a database |
| `make cell-kinds`, `ir-map` | cells by kind and flavor; drop maps of the last sign-off run |

`build/` is a scratch folder. Every result can be rebuilt from the committed
files with `make`.

## Documents

- doc/plan.rst: the specification, pipeline, floorplan, supply grid and clocking.
- doc/interface.rst: ports, ring packets, registers, the framing-error status.
- doc/design_review.rst: the review findings and the test that covers each.
- doc/integration.rst: notes for the owner of the chip top level.
- doc/release_notes.rst: the release record.
- runs/: the table of runs and a record of each run that decided something.
