#!/usr/bin/env python3
import argparse
import fnmatch
import os
import sys
import tomllib
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
CLOCKS = ("core_clk", "ring_clk")
RING_BUDGET = [0.0, 10.0]
BUDGET_KEYS = {"in": "input_ns", "out": "output_ns"}


class TableError(Exception):
    pass


def read_table(path):
    clocks = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if (len(fields) != 2 or not fields[0].isdigit() or int(fields[0]) != len(clocks)
                or fields[1] not in CLOCKS):
            raise TableError(f"{path}:{number}: cannot read line '{line}'")
        clocks.append(fields[1])
    if not clocks:
        raise TableError(f"{path}: no chains")
    return clocks


def matches(pattern, port):
    # Port names carry brackets, which fnmatch would take as a character set.
    if pattern == port:
        return True
    if "*" not in pattern and "?" not in pattern:
        return False
    return fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))


def in_func(entry):
    return "func" in entry.get("modes", ["func"])


def port_entries(config):
    entries = config.get("timing", {}).get("port", [])
    if not isinstance(entries, list) or not all(isinstance(entry, dict) and "name" in entry
                                                for entry in entries):
        raise TableError("[[timing.port]] entries without a name")
    return entries


def main():
    parser = argparse.ArgumentParser(
        description="Ring-chain scan ports against the sign-off port budgets.")
    parser.add_argument("--table", type=Path,
                        default=Path(os.environ.get("SCAN_CHAIN_TABLE",
                                                    REPO / "constraints/scan_chains.tsv")))
    parser.add_argument("--config", type=Path, default=REPO / "signoff/potoroo_dnr.toml")
    args = parser.parse_args()

    try:
        clocks = read_table(args.table)
        config = tomllib.loads(args.config.read_text())
        entries = port_entries(config)
        included = []
        if "include" in config:
            include = REPO / config["include"]
            included = port_entries(tomllib.loads(include.read_text()))
    except (OSError, tomllib.TOMLDecodeError, TableError) as error:
        print(f"CHAIN TABLE CHECK FAIL: {error}")
        return 1

    print(f"table {args.table}: {len(clocks)} chains, "
          f"ring_clk chains {' '.join(str(chain) for chain, clock in enumerate(clocks) if clock == 'ring_clk')}")
    print(f"config {args.config}: {len(entries)} [[timing.port]] entries")

    # PORTS
    # The first func entry that names or matches a port sets its budget.
    failures = 0
    ports = 0
    for chain, clock in enumerate(clocks):
        for direction, key in BUDGET_KEYS.items():
            port = f"scan_{direction}[{chain}]"
            ports += 1
            func = [(index, entry) for index, entry in enumerate(entries, 1)
                    if in_func(entry) and matches(entry["name"], port)]
            own = [(index, entry) for index, entry in func if entry["name"] == port]
            problems = []
            if clock == "ring_clk":
                if not own:
                    problems.append("no func entry of its own")
                elif len(own) > 1:
                    problems.append(f"{len(own)} func entries of its own")
                elif func[0] != own[0]:
                    first = func[0]
                    problems.append(f"own entry {own[0][0]} comes after '{first[1]['name']}' "
                                    f"(entry {first[0]})")
                if own and own[0][1].get(key) != RING_BUDGET:
                    problems.append(f"{key} {own[0][1].get(key)}, want {RING_BUDGET}")
            elif own:
                problems.append(f"func entry {own[0][0]} of its own, which only ring_clk chains take")
            elif func and func[0][1].get(key) == RING_BUDGET:
                problems.append(f"'{func[0][1]['name']}' gives it the ring budget")
            for index, entry in enumerate(included, 1):
                if in_func(entry) and matches(entry["name"], port):
                    problems.append(f"included entry {index} '{entry['name']}' also matches it")

            if func:
                index, entry = func[0]
                budget = f"'{entry['name']}' (entry {index}), {key} {entry.get(key)}"
            else:
                budget = "no func entry"
            if problems:
                failures += 1
                print(f"FAIL {port} {clock}: {budget}: {'; '.join(problems)}")
            else:
                print(f"pass {port} {clock}: {budget}")

    if failures:
        print(f"CHAIN TABLE CHECK FAIL: {failures} of {ports} scan ports")
        return 1
    print(f"CHAIN TABLE CHECK PASS: {ports} scan ports")
    return 0


if __name__ == "__main__":
    sys.exit(main())
