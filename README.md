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

**Status: signed off, release 1.0.** The release run from a clean checkout
(run 08: `make signoff` with the release bars, and `make handoff`) ends
SIGNOFF PASS: 29 checks pass and five have nothing to judge, all ten
planted faults are caught, every own check passes, and the hand-off check
passes. It repeats run 07 exactly, whose records give the figures below:
RTL of commit b5bff90, flow of commit a045fbc, released as commit 81897ba
(doc/release_notes.rst). signoff/pending is empty. The RTL was frozen at
commit 99f0320; the one change since (the framing-error status) is recorded
in doc/plan.rst.

**Release 1.1, in progress (lower logic power as a drop-in for 1.0).** The
flow of commit 56a95ec carries a smaller clock tree, a scan reorder after
the tree, hold margins by class of endpoint, an earlier SRAM clock, power
recovery before routing and clock pads that hold 1.0's mean arrival
(doc/plan.rst, Power and Clock tree sizes). Release 1.0's power was
measured by group in run 09; the first routes of the new tree are runs 10
and 11. Run 11's sign-off failed on three slew buffers that the ECO stage
had left with open inputs (since fixed), and its hand-off check found the
mean `core_clk` arrival 18 ps early and 2,630 of 4,536 port-arc tables more
than 10 ps from 1.0's. Until a 1.1 run is signed off, the figures below
and the signed-off release remain 1.0's.

![Routed block: SRAM macros dark, registers coloured by unit, logic grey](runs/run07_routed.png)

Routed database of run 07. Registers are coloured by unit: blue the
frequency 0 slice, purple the frequency 1 slice, red the phase unit, olive
the line buffer, yellow the configuration registers. Grey cells are logic,
dark blocks the SRAM macros.

## Targets and measured results

Sign-off figures come from the whole run on run 07's routed layout (RTL of
commit b5bff90, flow of commit a045fbc), own checks from the same database;
the release run 08 from a clean checkout gave the same figures. TAPS 9
placement figures come from run 02.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | setup met, worst slack +16.8 ps (func, SS); shift +631 ps | run 07, signoff slack |
| Hold | met at every corner | worst +13.7 ps (FF), TNS 0 everywhere | run 07, signoff slack |
| Sustained throughput within lines | 1 pixel/cycle | 1.000 | bench, workload run |
| Latency, interior windows, on the pins | 24 cycles | 24 in every run | bench |
| Size | about 50,000 cells; TAPS 5 to 9 nearest | 45,751 placed at TAPS = 5 (57,409 at 9); 50,284 routed | runs 02, 07 |
| Outline | 3:2, fixed at freeze; 18,923 to 18,924 um2 | 168.48 x 112.32 um, 18,923.7 um2 | run 07, signoff goals |
| Utilization after the scan swap | 54% (band 52% to 56%) | 54.78% | run 07, floorplan check |
| Clock insertion / skew at SS | 350 ps / 80 ps | 326 ps / 61 ps (make clock_report); sign-off mean arrival 272 ps, skew 57 ps | run 07 |
| Clock-pin slew at TT | 60 ps | 36.7 ps | run 07, signoff clocks |
| SLVT share | at most 25% | 3.61% of cells | run 07, make slvt-share |
| Static IR drop | 3% per rail | VSS 1.78% (12.5 mV), VDD 1.76% (12.3 mV) | run 07, signoff ir |
| Power on the workload | (figure) | 65.6 mW at TT, macros 33.1 mW (estimate) | run 07, signoff power |
| Slew, capacitance | Liberty's limits | 0 pins over; worst slew 287 ps against 320 | run 07, signoff electrical |
| Port buffers | every switching port | 0 ports without one | run 07, signoff electrical |
| Routing layers | signals M1-M7, power M8-M9 | pass | run 07, signoff routing |
| DRC, LVS, antennas | clean | pass (ASAP7 has no antenna rules) | run 07 |
| Bench coverage | 90% lines and branches | lines 99.7%, branches 98.1% | run 07, signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | run 07, signoff mutants |
| Scan chains | 16, shift through | 16 of 16 on the routed netlist | run 07, make scan-shift |
| Slice registers | within 1 um of their sites | worst 0.000 um at every stage | run 07, slice_report |
| Four-state run | no control output unknown after reset | clean | run 07, make fourstate |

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

Open:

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
  written and interpolate, not an independent characterisation; clock
  latency arcs, reset and scan ports are not compared. The delivered SDCs
  source the sign-off command's `sdc.tcl` (for `at_mean_arrival`).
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
