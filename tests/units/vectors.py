import argparse
import math
import sys
from multiprocessing import Pool
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))
import dnr_model as model  # noqa: E402


# OUTPUT

class Writer:
    """Writes records as int32 to stdout, and can flip bit 0 of one expected value."""

    def __init__(self, corrupt=None):
        self.corrupt = corrupt
        self.count = 0

    def write(self, records):
        records = np.asarray(records, dtype=np.int64).astype(np.int32)
        if self.corrupt is not None and self.count <= self.corrupt < self.count + len(records):
            records[self.corrupt - self.count, -1] ^= 1
        self.count += len(records)
        sys.stdout.buffer.write(records.tobytes())


def parse_ratios(text):
    if text == "none":
        return []
    return [tuple(int(v) for v in ratio.split(":")) for ratio in text.split(",")]


def parse_totals(text):
    totals = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        totals.extend(range(int(low), int(high or low) + 1))
    return totals


# PHASE

def phase_row(i):
    return np.array([model.cordic_phase(i, q) for q in range(-2048, 2048)], dtype=np.uint16)


def phase(args, out):
    rng = np.random.default_rng(1)
    if args.mode == "all":
        # Every (I, Q) on f0, and the same pairs in another order on f1.
        with Pool(3) as pool:
            table = np.stack(pool.map(phase_row, range(-2048, 2048), chunksize=64)).ravel()
        order = rng.permutation(1 << 24)
        for start in range(0, 1 << 24, 1 << 20):
            first = np.arange(start, start + (1 << 20))
            second = order[first]
            out.write(np.stack([(first >> 12) - 2048, (first & 4095) - 2048,
                                (second >> 12) - 2048, (second & 4095) - 2048,
                                table[first], table[second]], axis=1))
        return

    corners = np.array([-2048, -2047, -1, 0, 1, 2047])
    corner_i, corner_q = [a.ravel() for a in np.meshgrid(corners, corners)]
    i0, q0, i1, q1 = rng.integers(-2048, 2048, (4, args.count))
    i0, q0 = np.concatenate([corner_i, i0]), np.concatenate([corner_q, q0])
    i1, q1 = np.concatenate([corner_q, i1]), np.concatenate([corner_i, q1])
    phase0 = [model.cordic_phase(i, q) for i, q in zip(i0.tolist(), q0.tolist())]
    phase1 = [model.cordic_phase(i, q) for i, q in zip(i1.tolist(), q1.tolist())]
    out.write(np.stack([i0, q0, i1, q1, phase0, phase1], axis=1))


# UNWRAP

def unwrap(args, out):
    rng = np.random.default_rng(2)

    def emit(m0, m1, table, scale, p0, p1):
        settings = model.Settings(m0=m0, m1=m1, unwrap=tuple(table), scale=scale)
        distance = [model.unwrap_distance(a, b, settings) for a, b in zip(p0.tolist(), p1.tolist())]
        head = np.tile([m0, m1, scale] + list(table), (p0.size, 1))
        out.write(np.concatenate([head, p0[:, None], p1[:, None], np.array(distance)[:, None]], axis=1))

    grid = np.arange(1024)
    every0, every1 = [a.ravel() for a in np.meshgrid(grid, grid)]

    # Ratios as software sets them
    for m0 in range(1, 16):
        for m1 in range(1, 16):
            if math.gcd(m0, m1) != 1 or m0 * m1 > 20:
                continue
            table, scale = model.unwrap_table(m0, m1), model.distance_scale(m0)
            if (m0, m1) in args.grids:
                emit(m0, m1, table, scale, every0, every1)
            else:
                phases = rng.integers(0, 1024, (2, args.count))
                emit(m0, m1, table, scale, phases[0], phases[1])

    # Any table, ratio and scale
    for trial in range(args.trials):
        m0, m1 = (int(v) for v in rng.integers(0, 16, 2))
        table = [int(v) for v in rng.integers(0, 16, 32)]
        scale = int(rng.choice([0, 1, 65535, 32768, int(rng.integers(0, 65536))]))
        phases = rng.integers(0, 1024, (2, max(4, args.count // 4)))
        phases[:, :4] = [[0, 1023, 0, 1023], [0, 0, 1023, 1023]]
        emit(m0, m1, table, scale, phases[0], phases[1])

    # Largest products of every field
    if args.grids:
        emit(15, 15, [15] * 32, 65535, every0, every1)


# WEIGHT

def weight(args, out):
    taps = args.taps
    center = model.CENTER_TAP[taps]
    rng = np.random.default_rng(3 + taps)
    count = 4000

    for trial in range(args.trials):
        shift = trial if trial < 16 else int(rng.integers(0, 16))
        range_table = model.RANGE_RESET if trial % 7 == 0 else tuple(int(v) for v in rng.integers(0, 64, 16))
        spatial = model.SPATIAL_RESET[taps] if trial % 5 == 0 else tuple(int(v) for v in rng.integers(0, 64, taps))
        if trial % 11 == 3:
            range_table, spatial = (63,) * 16, (63,) * taps
        threshold = int(rng.choice([0, 1, 128, 255, int(rng.integers(0, 256))]))

        # Distances near the center, near half a turn, on the steps of the range table, and anywhere
        base = rng.integers(0, 65536, (count, 1))
        kind = rng.integers(0, 4, (count, taps))
        small = rng.integers(-(16 << shift) - 3, (16 << shift) + 4, (count, taps))
        half_turn = 32768 + rng.integers(-3, 4, (count, taps))
        step = (rng.integers(0, 17, (count, taps)) << shift) + rng.integers(-1, 2, (count, taps))
        step = step * rng.choice([-1, 1], (count, taps))
        anywhere = rng.integers(0, 65536, (count, taps))
        distance = (base + np.choose(kind, [small, half_turn, step, anywhere])) & 65535
        distance[:, center] = base[:, 0]

        amp0 = rng.integers(0, 256, (count, taps))
        amp1 = rng.integers(0, 256, (count, taps))
        edge = rng.random((count, taps)) < 0.3
        amp0 = np.where(edge, np.clip(threshold + rng.integers(-1, 2, (count, taps)), 0, 255), amp0)

        settings = model.Settings(threshold=threshold, shift=shift, range_table=range_table, spatial=spatial)
        weights = [[model.tap_weight(t, d[t], d[center], a0[t], a1[t], settings) for t in range(taps)]
                   for d, a0, a1 in zip(distance.tolist(), amp0.tolist(), amp1.tolist())]
        head = np.tile([shift, *range_table, *spatial, threshold], (count, 1))
        out.write(np.concatenate([head, distance, amp0, amp1, np.array(weights)], axis=1))


# SUMS

def random_weights_and_values(taps, count):
    rng = np.random.default_rng(5 + taps)
    weights = rng.integers(0, 249, (count, taps))
    weights[rng.random((count, taps)) < 0.2] = 0
    weights[:1000] = 248
    weights[1000:2000] = 0
    values = rng.integers(-2048, 2048, (2, count, taps))
    values[:, :500] = -2048
    values[:, 500:1000] = 2047
    extreme = rng.random((2, count, taps)) < 0.1
    values = np.where(extreme, rng.choice([-2048, 2047], (2, count, taps)), values)
    return weights, values


def weight_sum(args, out):
    weights, _ = random_weights_and_values(args.taps, args.count)
    out.write(np.concatenate([weights, weights.sum(axis=1, keepdims=True)], axis=1))


def accumulate(args, out):
    taps = args.taps
    weights, values = random_weights_and_values(taps, args.count)
    sums = (weights[None] * values).sum(axis=2)

    # The tap values of slot n ride in record n + 1, and a last record carries those of the final slot.
    previous = np.concatenate([np.zeros((2, 1, taps), np.int64), values], axis=1)
    weights = np.concatenate([weights, np.zeros((1, taps), np.int64)])
    sums = np.concatenate([sums, np.zeros((2, 1), np.int64)], axis=1)
    out.write(np.concatenate([weights, previous[0], previous[1], sums[0][:, None], sums[1][:, None]], axis=1))


# RECIPROCAL

# The reciprocal is internal to the datapath, so it is checked against its own
# definition and the bounds that the proof of exactness relies on.
SEED = [(2 ** 22 + 2064 + 32 * i) // (2 * (2064 + 32 * i)) for i in range(64)]


def reciprocal_of(total):
    shift = 11
    for b in range(1, 12):
        if total >> b & 1:
            shift = 11 - b
    norm = total << shift & 4095
    seed = SEED[norm >> 5 & 63]
    square = -(-seed * seed // 32)
    value = (seed * 2 ** 17 - norm * square) >> 12
    if total:
        error = 2 ** 25 - value * norm
        if not (8193 <= value <= 16383 and 114 <= error <= 7938):
            raise AssertionError(f"total {total}: R {value}, error {error} outside the proven bounds")
    return value, shift, norm


def reciprocal(args, out):
    totals = list(range(4096)) + [int(t) for t in np.random.default_rng(9).integers(0, 4096, args.count)]
    rows = []
    for total in totals:
        value, shift, norm = reciprocal_of(total)
        rows.append([total, value & 8191, shift, norm])
    out.write(rows)


# NORMALIZE

def rounded_means(sums, totals, broken=False):
    """The model's rounded_mean on arrays."""
    sums = np.asarray(sums, dtype=np.int64)
    totals = np.asarray(totals, dtype=np.int64)
    divisor = 2 * np.where(totals == 0, 1, totals)
    numerator = 2 * np.abs(sums) + divisor // 2 - (1 if broken else 0)
    quotient = numerator // divisor
    result = np.clip(np.where(sums >= 0, quotient, -quotient), -2048, 2047)
    return np.where(totals == 0, 0, result)


def near_steps(total, reach):
    """Magnitudes of sum whose product P lies within reach of a step of the estimate."""
    value, shift, _ = reciprocal_of(total)
    divisor = 8192 | value & 8191
    step = 1 << (25 - shift)
    offset = 1 << (24 - shift)
    top = 2048 * total
    edges = np.arange((top * divisor + offset) // step + 2, dtype=np.int64) * step
    first = np.maximum(-((offset + reach - edges) // divisor), 0)
    width = 2 * reach // divisor + 2
    magnitudes = np.unique((first[:, None] + np.arange(width)[None, :]).ravel())
    magnitudes = magnitudes[magnitudes <= top]
    position = (magnitudes * divisor + offset) % step
    return magnitudes[(position <= reach) | (step - position <= reach)]


def normalize(args, out):
    rng = np.random.default_rng(11)
    sample = np.random.default_rng(13)

    def emit(totals, sum_i, sum_q):
        results = [rounded_means(sums, totals, args.break_reference) for sums in (sum_i, sum_q)]

        # Vectorized rounding against the model on a sample of each batch
        size = min(totals.size, max(1000, totals.size // 50))
        for n in sample.choice(totals.size, size, replace=False).tolist():
            for sums, means in zip((sum_i, sum_q), results):
                expected = model.rounded_mean(int(sums[n]), int(totals[n]))
                if means[n] != expected:
                    raise AssertionError(f"rounded mean of {sums[n]} / {totals[n]}: {means[n]}, model {expected}")

        out.write(np.stack([totals, sum_i, sum_q, results[0], results[1]], axis=1))

    if args.mode == "ties":
        # Every rounding tie of each total, its neighbours, and the ends of the range of sums
        for total in args.totals:
            k = np.arange(2049)
            tie = ((2 * k + 1) * total) // 2
            values = (tie[:, None] + np.arange(-2, 3)[None, :]).ravel()
            values = np.concatenate([values, [0, 1, 2, 2047 * total, 2048 * total, 2047 * total - 1,
                                              2048 * total - 1]])
            sums = np.concatenate([values[(values >= 0) & (values <= 2047 * total)],
                                   -values[(values > 0) & (values <= 2048 * total)]])
            sums = sums[rng.permutation(sums.size)]
            if sums.size % 2:
                sums = np.concatenate([sums, [0]])
            half = sums.size // 2
            emit(np.full(half, total), sums[:half], sums[half:])
        return

    if args.mode == "near":
        # Every sum in range whose estimate moves when P moves by up to 2^reach
        reach = 1 << args.reach
        totals, sum_i, sum_q = [], [], []
        for total in args.totals:
            magnitudes = near_steps(total, reach)
            sums = np.concatenate([magnitudes[magnitudes <= 2047 * total],
                                   -magnitudes[(magnitudes > 0) & (magnitudes <= 2048 * total)]])
            totals.append(np.full(sums.size, total))
            sum_i.append(rng.permutation(sums))
            sum_q.append(rng.permutation(sums))
            if sum(a.size for a in totals) >= 1 << 20 or total == args.totals[-1]:
                emit(*(np.concatenate(a) for a in (totals, sum_i, sum_q)))
                totals, sum_i, sum_q = [], [], []
        return

    if args.mode == "every":
        # Every sum in range of each total, or every 24-bit sum
        for total in args.totals:
            low, high = (-(1 << 23), (1 << 23) - 1) if args.any_sum else (-2048 * total, 2047 * total)
            for start in range(low, high + 1, 1 << 21):
                sums = np.arange(start, min(start + (1 << 21), high + 1))
                emit(np.full(sums.size, total), rng.permutation(sums), sums)
        return

    # Any total with sums spread over the whole 24-bit range
    count = args.count
    totals = rng.integers(0, 4096, count)
    totals[:4096] = np.arange(4096)
    magnitude = np.exp2(rng.uniform(0, 23, (2, count))).astype(np.int64)
    sums = np.clip(rng.choice([-1, 1], (2, count)) * magnitude, -(1 << 23), (1 << 23) - 1)
    uniform = rng.integers(-(1 << 23), 1 << 23, (2, count))
    sums = np.where(rng.random((2, count)) < 0.3, uniform, sums)
    sums[:, :8] = [[-(1 << 23), (1 << 23) - 1, 0, -1, 1, -(1 << 22), 1 << 22, 12345]] * 2
    emit(totals, sums[0], sums[1])


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corrupt", type=int, help="flip bit 0 of the last field of this record")
    units = parser.add_subparsers(dest="unit", required=True)

    command = units.add_parser("phase")
    command.add_argument("mode", choices=["all", "random"])
    command.add_argument("--count", type=int, default=200000)
    command.set_defaults(run=phase)

    command = units.add_parser("unwrap")
    command.add_argument("--count", type=int, default=20000)
    command.add_argument("--trials", type=int, default=60)
    command.add_argument("--grids", type=parse_ratios, default="4:5,1:1,5:4,3:7",
                         help="ratios m0:m1 that get every pair of phases, or none")
    command.set_defaults(run=unwrap)

    command = units.add_parser("weight")
    command.add_argument("taps", type=int, choices=[9, 5])
    command.add_argument("--trials", type=int, default=200)
    command.set_defaults(run=weight)

    for name, run in (("weight_sum", weight_sum), ("accumulate", accumulate)):
        command = units.add_parser(name)
        command.add_argument("taps", type=int, choices=[9, 5])
        command.add_argument("--count", type=int, default=300000)
        command.set_defaults(run=run)

    command = units.add_parser("reciprocal")
    command.add_argument("--count", type=int, default=20000)
    command.set_defaults(run=reciprocal)

    command = units.add_parser("normalize")
    command.add_argument("mode", choices=["ties", "random", "near", "every"])
    command.add_argument("--totals", type=parse_totals, default="1-2232",
                         help="totals for ties, near and every, as 1-64,2232")
    command.add_argument("--reach", type=int, default=13,
                         help="near: the largest change of P that is covered, as a power of two")
    command.add_argument("--any-sum", action="store_true", help="every: all 24-bit sums, not only those in range")
    command.add_argument("--count", type=int, default=3000000)
    command.add_argument("--break-reference", action="store_true",
                         help="round ties toward zero, which the comparison with the model must catch")
    command.set_defaults(run=normalize)

    args = parser.parse_args()
    out = Writer(args.corrupt)
    args.run(args, out)
    sys.stdout.buffer.flush()
    if args.corrupt is not None and args.corrupt >= out.count:
        raise SystemExit(f"record {args.corrupt} to corrupt is past the last of {out.count}")


if __name__ == "__main__":
    main()
