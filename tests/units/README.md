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
