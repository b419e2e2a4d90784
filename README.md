# potoroo-dnr

potoroo-dnr is a joint bilateral denoiser for two-frequency iToF phasors.
It takes one pixel a cycle within a stripe line, forms a 3x3 window from two
rows of history held in six single-port SRAM macros, weights the taps of a
cross of five (the full nine at `TAPS = 9`) by the
combined distance of both frequencies and by position, and returns the
normalized I and Q of both frequencies 24 cycles later. It is hardened as one
flat ASAP7 block, `potoroo_dnr`, for 1.0 GHz at SS, 0.63 V, 100 C.

**Status: not signed off.** The block is routed, and the whole sign-off run
on its GDS ends SIGNOFF OPEN: 26 checks pass and three items are open: 16 scan ports without a
port buffer, and static IR drop of 3.30% (VSS) and 3.14% (VDD) against 3%.
signoff/pending lists them. The RTL is frozen at commit 99f0320.

![Routed block at TAPS = 5: SRAM macros dark, registers coloured by unit, logic grey](runs/run05_routed_taps5.png)

Routed database of run 05. Registers are coloured by unit: blue the frequency 0
slice, purple the frequency 1 slice, red the phase unit, olive the line buffer,
yellow the configuration registers. Grey cells are logic, dark blocks the SRAM
macros.

## Targets and measured results

Sign-off figures come from the whole run on run 05's routed layout (RTL of
commit 99f0320, flow of commit af92ef9); placement
figures from runs 02 and 03.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | setup met, worst slack +15.9 ps over both modes and corners | run 05, signoff slack |
| Hold | met at every corner | worst +10.6 ps (shift and func, SS and FF) | run 05, signoff slack |
| Sustained throughput within lines | 1 pixel/cycle | 1.000 | bench, workload run |
| Latency, interior windows, on the pins | 24 cycles | 24 in every run | bench |
| Size | about 50,000 cells; TAPS 5 to 9 nearest | 46,020 placed at TAPS = 5 (57,409 at 9); 50,586 routed | runs 02, 03, 05 |
| Utilization after the scan swap | 54% | 54.58% | run 03 |
| Outline | 3:2, fixed at freeze | 168.48 x 112.32 um | run 03, doc/plan.rst |
| Clock insertion / skew at SS | 350 ps / 80 ps | 298 ps / 50 ps routed and extracted (signoff: mean 262 ps, skew 47 ps) | run 05, make clock_report |
| Clock-pin slew at TT | 60 ps | 42 ps routed | run 05, make clock_report |
| SLVT share | at most 25% | 3.35% of cells | run 05, make slvt-share |
| Static IR drop | 3% per rail | VSS 3.30%, VDD 3.14% (missed) | run 05, signoff ir |
| Power on the workload | (figure) | 65.3 mW, estimate (typical-only macro views) | run 05, signoff power |
| Routing layers | signals M1-M7, power M8-M9 | passes sign-off's routing check | run 05 |
| DRC, LVS, antennas | clean | pass (ASAP7 has no antenna rules) | run 05 |
| Port buffers | every switching port | 16 scan ports without one (missed) | run 05, signoff electrical |
| Bench coverage | 90% lines and branches | lines 99.6%, branches 98% | signoff coverage |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 | signoff mutants |
| Scan chains | 16, shift through | 16 of 16 pass on the routed netlist | run 05, make scan-shift |

The flat timing of the one level is the level's own: there is no hierarchy.
Figures that rest on the SRAM macros' typical-only Liberty are estimates.

## Closed and open

Closed:

- Specification, interface and review table (doc/), with the bit-exact model
  and its tests (model/), and the bench's vectors (tests/cases/, generated).
- Full RTL at TAPS = 9 and 5; TAPS = 5 is the block's setting, chosen by
  placed cell count (run 03). RTL freeze at commit 99f0320.
- The self-checking bench: eleven runs pass at both tap counts; coverage and
  mutants pass sign-off's bars.
- Constraints for `func`, `shift` and the flow; the flow from RTL to GDS with
  scan swap and stitching, bit-slice placement, a clock tree within budget,
  and routing with no violations.
- The whole sign-off run on the routed GDS: function, logic, timing in both
  modes at both corners, placement, routing, DRC and LVS pass.
- Own checks: four-state Icarus run of the elaborated RTL, datapath unit
  regression against the model (every rounding tie of every weight total),
  scan shift through all 16 chains, SLVT share, clock report, per-stage
  timing report.

Open:

- Port buffers on the 16 scan ports, and IR drop above 3% at the distance
  macros (signoff/pending).
- Hand-off views (LEF, Liberty per corner) are not yet produced by the flow.
- Mutants that survive: two normalizer bits whose error the remainder
  correction absorbs for every reachable sum, and three control mutants
  (reads in idle slots, one stage's gate under reset, a line-buffer flag's
  reset value) that the bench does not reach.
- Not tested: a stripe sent shorter than its geometry (the vector format
  cannot express it), and the working registers' reset values beyond the
  first rows of the reset-size stripe.

## Using the repository

Tools that the project needs, all installed on the build machine: Yosys
(with `read_slang`), Verilator, Icarus Verilog, OpenROAD and
OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), KLayout, Python
3 with pytest, GNU make, and the sign-off command `signoff`, which judges
every result of the project.

The test command, which CI runs on every change:

    make ci

Other targets:

| target | what it does |
|---|---|
| `make model-test` | the reference model's own tests |
| `make cases-check` | regenerates the bench vectors and compares them with tests/cases |
| `make sim` | builds the bench in Verilator and runs every run of design.json |
| `make sim-taps5` | the 5-tap design against its own vectors |
| `make bench` | `signoff run --only lock,design,bench` |
| `make synth`, `floorplan`, `place` | the flow, stage by stage, into build/flow |
| `make units` | the datapath unit regression (quick mode; `units-full` is exhaustive) |
| `make fourstate` | four-state Icarus run of the elaborated RTL |
| `make stage-report` | worst slack of every pipeline stage after synthesis |
| `make clock_report`, `scan-shift`, `slvt-share` | own checks on a database |
| `make signoff` | the whole sign-off run |

`build/` is a scratch folder. Every result can be rebuilt from the committed
files with `make`.

## Documents

- doc/plan.rst: the specification, pipeline, floorplan and clocking.
- doc/interface.rst: ports, ring packets, registers and what is seen at them.
- doc/design_review.rst: the review findings and the test that covers each.
- doc/integration.rst: notes for the chip top level.
- runs/: the table of runs and a record of each run that decided something.
