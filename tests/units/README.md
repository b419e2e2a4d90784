# Datapath unit tests

We simulate the arithmetic units of the datapath one at a time in Verilator.
A small C++ testbench loads one slot per advance, holds `advance` low in a
quarter of the cycles at random, and compares each slot's outputs after the
unit's latency with the expected values in its record. Every output must also
hold through a stall. The records come from `vectors.py` on a pipe, as int32
fields with the inputs first and the expected outputs last. The clock gates
use the project's simulation model of `ICGx4_ASAP7_75t_R` in `sim/models`.

| Unit | TAPS | Latency (advances) | Expected values |
|---|---|---|---|
| `dnr_phase` | | 7 | `cordic_phase` of the reference model |
| `dnr_unwrap` | | 2 | `unwrap_distance`, with tables from `unwrap_table` and `distance_scale` |
| `dnr_weight` | 9, 5 | 3 | `tap_weight` |
| `dnr_weight_sum` | 9, 5 | 1 | sum of the weights |
| `dnr_accumulate` | 9, 5 | 4 | sums of weight times I and Q |
| `dnr_reciprocal` | | 3 | its own definition, see below |
| `dnr_reciprocal` and `dnr_normalize` | | 7 | `rounded_mean`, on arrays |

Some units need more than a record per slot:

- `dnr_unwrap` copies its settings one advance before stage 9, so the
  testbench drains the unit and gives one unchecked slot whenever the settings
  change. `dnr_weight` is drained in the same way but needs no extra slot.
- `dnr_accumulate` takes the tap values one stage after the weights, so record
  n carries the weights of slot n and the tap values of slot n - 1.
- `normalize_tb` delays the sums by three advances so that they meet the
  reciprocal at stage 19, as in the block.

The reciprocal is not visible at the pins, so it has no place in the model. We
check it against the definition in the specification (section "Reciprocal and
correction"), and the generator stops with an error if any total gives an `R`
outside 8193 to 16383 or an error `2^25 - R*N` outside 114 to 7938, the bounds
that the proof of exactness uses.

The model's `rounded_mean` is too slow for the 42 million tie records, so the
generator rounds with numpy. Every batch of records compares a random sample
(one in 50, at least 1000) with the model and stops on the first difference.
The sums of `dnr_weight_sum` and `dnr_accumulate` are plain numpy sums, since
the model forms them inline.

## Running

    tests/units/run_units.sh --quick
    tests/units/run_units.sh

The script checks that Verilator, a C++ compiler, Python with numpy and every
source file are present, builds the ten models into `build/units` (`OBJ`
moves it) with at most four compile jobs, and runs the checks. It prints one
line per check and ends with `N passed, N failed`. It exits non-zero on any
failure, including a failed build or a missing tool. Logs are kept in
`build/units/logs`. `PYTHON` selects the interpreter.

| Check | Quick | Full |
|---|---|---|
| phase | 200,036 random and corner inputs | also all 2^24 inputs on both frequencies |
| unwrap | every phase pair at 4:5 and with every field at 15, 2,000 pairs for each other ratio, 20 random tables | every pair at 4:5, 1:1, 5:4, 3:7 and all 15, 20,000 for each other ratio, 60 random tables |
| weight, TAPS 9 and 5 | 20 settings of 4,000 windows | 200 settings |
| weight_sum and accumulate, TAPS 9 and 5 | 30,000 windows | 300,000 windows |
| reciprocal | every total and 2,000 random | every total and 20,000 random |
| normalize, random | 300,000 sums and totals | 3,000,000 |
| normalize, ties | totals 1-64, 500-510, 2200-2232 and 4095 | every total 1-4095 |
| normalize, no stalls | ties of totals 1-16 | ties of totals 1-300 |

In the full run the phase table of all 2^24 inputs is computed by the model in
three processes. The tie checks cover every total from 1 to 2232, which the
taps can produce, and also 2233 to 4095, for which the proof still holds.

## Seen to fail

Each run also feeds bad input, and such a check passes only when the pipe
fails for the expected reason:

- one expected value with bit 0 flipped, for every unit (exactly one error);
- the generator's rounding changed to round ties toward zero, which the
  comparison with the model must stop;
- `+stall_fault`, which lets the unit advance in stalled cycles, so that the
  stall comparison must fire;
- no records, and a record cut short.

## Run times

Measured on the shared build machine with the RTL at the time of writing.

| Mode | Build, clean folder | Build, unchanged | Checks | Result |
|---|---|---|---|---|
| quick | 32 s | 1 s | 16 s | 24 passed, 0 failed |
| full | 32 s | 1 s | 99 s | 25 passed, 0 failed |

A clean build took up to 44 s when the machine was busier, so the quick mode
stays under a minute from a clean folder.

## Not covered

- Reset values, `scan_en` (held low) and the test enable of the clock gates.
- The line buffer, window, control and stream units, which only the top-level
  testbench covers.

## Mutant equivalence

Two mutants of `dnr_normalize` survive the sign-off mutant check, and
`mutant_equivalence.sh` shows that no input of the taps can tell them from the
design. Each patch in `tests/units/mutants` is applied to a copy of the RTL in
`build/mutant_equivalence` (`OBJ` moves it), never to `rtl/`, and the copy is
built as the normalize unit above. The unmutated copy is built and run in the
same way. Every model takes the same records, four at a time.

| Patch | Change | Move of `P` on the Q path |
|---|---|---|
| `survivor_7` | row 3, bit 4 of the partial product held at 1 before the sign inversion | +-2^10 |
| `survivor_28` | bit 13 of the adjustment row held at 1 for shift 11 | +2^13, total 1 and a negative sum only |
| `control_middle` | bit 13 of the adjustment row held at 1 for shift 0 to 10 | +2^13 for a positive sum |

A patch named `survivor_*` must give no differing output and one named
`control_*` must give at least one. The script prints either "no input reaches
a different output (N inputs run)" or the first differing record, and exits
non-zero on any other outcome, on a failed build or on a missing tool. An input
is one record, which carries a total and an I and a Q sum.

The taps produce a total of 0 to 2232 (TAPS = 9) or 0 to 1240 (TAPS = 5) and a
sum of -2048 * total to 2047 * total. The taps do not produce every one of
these pairs (a weight never takes 25 of the values from 204 to 247, which
leaves out 20 totals near the top), and we take the whole range. That is
1.02e10 sums per component for TAPS = 9 (3.15e9 for TAPS = 5). At about 2
million records a second that is close to 1.5 hours of simulation per mutant,
without the generator, so we do not run them all. We run instead every input on which the mutant can act.

Both mutants change only the stage 19 rows of the Q path, and the rows only
through their sum `P`. Stages 20 to 22 see `P` only as `floor(P / 2^(25 -
shift))`. A mutant that moves `P` by at most 2^13 can therefore change a
result only where `P` lies within 2^13 of a multiple of `2^(25 - shift)`. The
`near` records of `vectors.py` hold every such sum of every total. Outside
them the mutant gives what the design gives, and inside them both are compared
with the model.

The move of `P` is read from the rows in a second build with the internal
signals visible (`normalize_product.cpp`), on 256 sums of each total. A
survivor that moves `P` by more than 2^13 fails the script, because the near
records would then not cover it. This is a sample, and the bound itself
follows from the RTL (one bit of one row in a carry-save tree, with `P`
between 2^13 and 2^37 + 2^24 so that no move wraps).

| Records | Count |
|---|---|
| random sums and totals | 3,000,000 |
| ties of totals 1-4095 | 41,945,087 |
| near, totals 0-2232 | 13,349,432 |
| near, totals 2233-4095 | 11,791,674 |
| totals 0 and 1, every 24-bit sum | 33,554,432 |

    tests/units/mutant_equivalence.sh

On the shared build machine the script took 124 s and 139 s in two runs (the
eight builds 38 s to 40 s), and `control_middle` differed in 313 random, 5,682
tie and 11,254 near records.
Survivors 7 and 28 gave no difference on 103,640,625 records each. With a
copy of the control named as a survivor, a patch that moves `P` by 2^16 and a
patch of plain text, the script reported all three and exited 1.
