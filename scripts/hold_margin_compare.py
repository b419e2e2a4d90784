"""Flow hold estimate against sign-off's extracted hold slack, endpoint by endpoint."""
import argparse
import collections
import sys


def read_estimate(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 2:
            sys.exit(f"HOLD COMPARE FAIL: {path} line {number} cannot be read")
        slacks[fields[0].replace("\\", "")] = float(fields[1])
    return slacks


def read_signoff(path):
    slacks = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "slack" and fields[1] == "min":
            slack = float(fields[4]) * 1000.0
            slacks[fields[5]] = min(slacks.get(fields[5], slack), slack)
    return slacks


def quantile(values, fraction):
    return values[min(len(values) - 1, int(fraction * len(values)))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate", help="scripts/hold_slack_dump.tcl output")
    parser.add_argument("signoff", help="sign-off's timing/func/FF/sta.tsv")
    parser.add_argument("--low", type=float, default=15.0)
    parser.add_argument("--high", type=float, default=30.0)
    arguments = parser.parse_args()

    estimate = read_estimate(arguments.estimate)
    signoff = read_signoff(arguments.signoff)
    common = [pin for pin in estimate if pin in signoff]
    if len(common) < 0.9 * len(estimate):
        sys.exit(f"HOLD COMPARE FAIL: only {len(common)} of {len(estimate)} endpoints found in sign-off's table")

    print(f"endpoints with a flow estimate of {arguments.low:g} to {arguments.high:g} ps at FF, flow minus sign-off, ps")
    print(f"{'class':<12} {'count':>6} {'p50':>6} {'p95':>6} {'p99':>6} {'max':>6}")
    for name in ("registers", "SRAM inputs"):
        values = sorted(estimate[pin] - signoff[pin] for pin in common
                        if arguments.low <= estimate[pin] <= arguments.high
                        and ("u_macro/" in pin) == (name == "SRAM inputs"))
        if not values:
            print(f"{name:<12} {0:>6}")
            continue
        print(f"{name:<12} {len(values):>6} {quantile(values, 0.5):6.1f} {quantile(values, 0.95):6.1f}"
              f" {quantile(values, 0.99):6.1f} {values[-1]:6.1f}")
        histogram = collections.Counter(int(value // 2) * 2 for value in values)
        print("  histogram (2 ps bins): " + " ".join(f"{bin}:{histogram[bin]}" for bin in sorted(histogram)))


main()
