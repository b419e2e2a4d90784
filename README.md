# potoroo-dnr

potoroo-dnr is a joint bilateral denoiser for two-frequency iToF phasors.
It takes one pixel a cycle within a stripe line, forms a 3x3 window from two
rows of history held in six single-port SRAM macros, weights each tap by the
combined distance of both frequencies and by position, and returns the
normalized I and Q of both frequencies 24 cycles later. It is hardened as one
flat ASAP7 block, `potoroo_dnr`, for 1.0 GHz at SS, 0.63 V, 100 C.

**Status: not signed off.** The design is placed and has a clock tree; the
first routed run is not complete. See [Closed and open](#closed-and-open) and
signoff/pending.

![Placed block at TAPS = 5: SRAM macros dark, registers coloured by unit, logic grey](runs/run03_place_taps5.png)

Placed database of run 03 (commit 99f0320). Registers are coloured by unit: blue the
frequency 0 slice, purple the frequency 1 slice, red the phase unit, olive the line
buffer, yellow the configuration registers. Grey cells are logic, dark blocks the
SRAM macros.

## Targets and measured results

Figures from run 03 (placement, commit 99f0320) and from sign-off's function
checks on commit 99f0320 unless the row says otherwise. Placement figures use
placement parasitics and ideal clocks; nothing is routed yet.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 1.0 ns | placed WNS -0.2 ps, TNS -0.2 ps (func) | run 03 |
| Hold at FF | met | placed +19.8 ps (func) | run 03 |
| Sustained throughput within lines | 1 pixel/cycle | 1.000 | bench, workload run |
| Latency, interior windows, on the pins | 24 cycles | 24 in every run | bench |
| Size | about 50,000 cells; TAPS 5 to 9 nearest | 46,020 placed at TAPS = 5 (57,409 at 9) | runs 02, 03 |
| Utilization after the scan swap | 54% | 54.58% | run 03 |
| Outline | 3:2 | 168.48 x 112.32 um | run 03 |
| Bench coverage | 90% lines and branches | lines 99.6%, branches 98% | sign-off coverage |
| Mutants | 85% of 30, 70% of 20 in control | passed; 4 control survivors | sign-off mutants |
| Clock insertion / skew at SS | 350 ps / 80 ps | 336 ps / 67 ps after the tree, placement parasitics | run 04, make clock_report |
| Clock-pin slew at TT | 60 ps | 50 ps after the tree | run 04, make clock_report |
| Setup / hold after the tree | met | SS +1.1 ps, hold met, placement parasitics | run 04 |
| SLVT share | at most 25% | 0.05% placed, 3.38% after the tree | make slvt-share, runs 03 and 04 |
| Static IR drop | 3% per rail | not measured yet | |
| Routing layers | signals M1-M7, power M8-M9 | set in the flow; not routed yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Closed and open

Closed:

- Specification, interface and review table (doc/), with the bit-exact model
  and its tests (model/), and the bench's vectors (tests/cases/, generated).
- Full RTL at TAPS = 9 and 5; TAPS = 5 is the block's setting, chosen by
  placed cell count (run 03).
- The self-checking bench: eleven runs pass at both tap counts; coverage and
  mutants pass sign-off's bars.
- Constraints for `func`, `shift` and the flow; the flow through detailed
  placement with scan swap and stitching, bit-slice placement and its
  checks; `signoff --early` on the placed database passes.
- Placed timing at SS within 5% of the period (run 03).
- Clock tree within its budget on placement parasitics (336 ps insertion,
  67 ps skew, 50 ps slew at TT); sign-off's structure and crossings checks
  pass on the clock-tree database.
- Own checks: four-state Icarus run of the elaborated RTL, datapath unit
  regression against the model (every rounding tie of every weight total),
  scan shift through all 16 chains of the clock-tree netlist, SLVT share,
  per-stage timing report.

Open:

- Routing, GDS and a whole sign-off run; until then the design is not signed
  off. The first detailed route stopped at 23 shorts on the north macros'
  off-track M4 pins; the floorplan fix is in the flow and the run is to be
  repeated. signoff/pending lists each open check.
- The scan shift, clock report, IR drop and gate-level figures on the routed
  layout.
- RTL freeze, after the first routed run.
- Unwrap stage 9 is the slowest stage (+1.1 ps after the tree), the first
  candidate for RTL work if the routed run misses.
- Mutants that survive: two normalizer bits whose error the remainder
  correction absorbs for every reachable sum (so no pin shows them), and
  three control mutants (reads in idle slots, one stage's gate under reset,
  a line-buffer flag's reset value) that the bench does not reach.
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
