import argparse
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

CORNERS = ("ss", "tt", "ff")
ARC_LIMIT_PS = 10.0
ARRIVAL_LIMIT_PS = 10.0
SHOWN = 10


# LEF
def side(x0, y0, x1, y1, width, height):
    sides = ""
    if x0 == 0:
        sides += "W"
    if x1 == width:
        sides += "E"
    if y0 == 0:
        sides += "S"
    if y1 == height:
        sides += "N"
    return sides or "inside"


def lef_rows(path):
    rows = []
    width = height = None
    pin = direction = use = layer = None
    for line in path.read_text().splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            width, height = float(words[1]), float(words[3])
        elif words[0] == "PIN":
            pin, direction, use, layer = words[1], None, None, None
        elif words[0] == "DIRECTION" and pin:
            direction = words[1]
        elif words[0] == "USE" and pin:
            use = words[1]
        elif words[0] == "LAYER" and pin:
            layer = words[1]
        elif words[0] == "RECT" and pin:
            x0, y0, x1, y1 = (float(word) for word in words[1:5])
            where = side(x0, y0, x1, y1, width, height)
            rect = [f"{value:.3f}" for value in (x0, y0, x1, y1)]
            if use in ("POWER", "GROUND"):
                rows.append(["strap", pin, layer, where, *rect])
            else:
                rows.append(["pin", pin, direction, layer, where, *rect])
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            pin = None
    if width is None:
        sys.exit(f"{path}: no SIZE")
    return [["die", f"{width:.3f}", f"{height:.3f}"]] + rows


# SCAN CHAINS
# Each chain is traced from scan_in[i] through buffers, inverters and the
# scan flip-flops' SI to QN links until it reaches scan_out[i].
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[().,;=\[\]:{}]")
PASS_CELLS = re.compile(r"^(BUF|HB\d|INV)")
SCAN_CELLS = re.compile(r"^SDF")


def net_name(tokens):
    if not tokens:
        return None
    name = tokens[0].lstrip("\\")
    if len(tokens) == 4 and tokens[1] == "[" and tokens[3] == "]":
        name += f"[{tokens[2]}]"
    elif len(tokens) != 1:
        return None
    return name


def read_netlist(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)

    instances = {}
    aliases = defaultdict(list)
    inputs = set()
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        words, statement = statement, []
        if words and words[0] == "input":
            inputs.update(word.lstrip("\\") for word in words[1:] if re.match(r"[A-Za-z_\\]", word))
        if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire"):
            continue
        if words[0] == "endmodule":
            words = words[1:]
        if words[0] == "assign":
            equal = words.index("=")
            aliases[net_name(words[equal + 1:])].append(net_name(words[1:equal]))
            continue
        if len(words) < 3 or words[2] != "(":
            continue
        cell, instance = words[0], words[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = words[index + 1]
                depth, start = 0, index + 2
                end = start
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = net_name(words[start + 1:end])
                index = end + 1
            else:
                index += 1
        instances[instance] = (cell, pins)

    sinks = defaultdict(list)
    for instance, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if net is not None:
                sinks[net].append((instance, pin))
    return instances, sinks, aliases, inputs


def next_stops(net, instances, sinks, aliases):
    stops = set()
    seen = set()
    pending = [net]
    while pending:
        current = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        if current.startswith("scan_out["):
            stops.add(("port", current))
        pending.extend(aliases.get(current, []))
        for instance, pin in sinks.get(current, []):
            cell, pins = instances[instance]
            if SCAN_CELLS.match(cell) and pin == "SI":
                stops.add(("flop", instance))
            elif PASS_CELLS.match(cell) and pin == "A" and pins.get("Y"):
                pending.append(pins["Y"])
    return stops


# Each scan flip-flop's clock is traced back from its CLK pin through the
# tree's buffers, inverters and clock gates to a clock port.
CLOCK_PASS = {"BUF": ("A", "Y"), "HB": ("A", "Y"), "INV": ("A", "Y"), "CKINV": ("A", "Y"), "ICG": ("CLK", "GCLK")}


def clock_tracer(instances, aliases, inputs):
    drivers = {}
    for instance, (cell, pins) in instances.items():
        for prefix, (source, output) in CLOCK_PASS.items():
            if cell.startswith(prefix) and pins.get(output):
                drivers[pins[output]] = pins.get(source)
    sources = {target: source for source, targets in aliases.items() for target in targets}
    found = {}

    def clock_of(net):
        seen = [net]
        while net not in found:
            if net in inputs:
                found[net] = net
                break
            following = drivers.get(net) or sources.get(net)
            if following is None or following in seen:
                sys.exit(f"the clock net {seen[0]} does not lead back to a clock port (stops at {net})")
            net = following
            seen.append(net)
        for passed in seen:
            found[passed] = found[net]
        return found[net]
    return clock_of


def chain_rows(path):
    instances, sinks, aliases, inputs = read_netlist(path)
    clock_of = clock_tracer(instances, aliases, inputs)
    rows = []
    chain = 0
    while f"scan_in[{chain}]" in sinks or f"scan_in[{chain}]" in aliases:
        net, length, visited, clocks = f"scan_in[{chain}]", 0, set(), set()
        while True:
            stops = next_stops(net, instances, sinks, aliases)
            if len(stops) != 1:
                sys.exit(f"{path}: chain {chain} after {length} flip-flops reaches {sorted(stops) or 'nothing'}")
            kind, name = stops.pop()
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    sys.exit(f"{path}: chain {chain} ends at {name}")
                break
            if name in visited:
                sys.exit(f"{path}: chain {chain} loops at {name}")
            visited.add(name)
            length += 1
            pins = instances[name][1]
            if not pins.get("CLK"):
                sys.exit(f"{path}: chain {chain}: {name} has no clock net")
            clocks.add(clock_of(pins["CLK"]))
            net = pins.get("QN") or pins.get("Q")
        rows.append(["chain", str(chain), str(length), "+".join(sorted(clocks)) or "-"])
        chain += 1
    if not rows:
        sys.exit(f"{path}: no scan_in[0]")
    return rows


# MEAN CLOCK ARRIVAL
def arrival_rows(folder):
    rows = []
    for corner in CORNERS:
        for line in (folder / f"arrival_{corner}.tsv").read_text().splitlines():
            fields = line.split("\t")
            if fields[0] == "arrival":
                rows.append(["arrival", fields[1], fields[2], fields[3]])
    return rows


# LIBERTY ARCS
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition", "rise_constraint", "fall_constraint")


def arc_rows(folder):
    rows = []
    for corner in CORNERS:
        for model, suffix in (("late", ""), ("early", "_early")):
            path = folder / f"potoroo_dnr_{corner}{suffix}.lib"
            pin = related = kind = table = index = None
            for line in path.read_text().splitlines():
                if match := re.search(r'\bpin\("([^"]+)"\)', line):
                    pin = match[1]
                elif re.match(r"\s*timing\(\)", line):
                    related, kind = "-", None
                elif match := re.search(r'related_pin : "([^"]+)";', line):
                    related = match[1]
                elif match := re.search(r"timing_type : (\w+);", line):
                    kind = match[1]
                elif match := re.match(rf"\s*({'|'.join(TABLES)})\(", line):
                    table, index = match[1], "-"
                elif match := re.search(r'index_1\("([^"]*)"\)', line):
                    index = ",".join(f"{float(value):.5f}" for value in match[1].split(","))
                elif match := re.search(r'index_2\("([^"]*)"\)', line):
                    index += ";" + ",".join(f"{float(value):.5f}" for value in match[1].split(","))
                elif match := re.search(r'values\((.*)\)', line):
                    if not (pin and kind and table):
                        sys.exit(f"{path}: values outside a timing table: {line.strip()}")
                    values = ",".join(f"{float(value):.5f}" for value in re.findall(r"[-+\d.eE]+", match[1]))
                    rows.append(["arc", corner, model, pin, related, kind, table, index, values])
    return rows


def view_rows(views):
    return (lef_rows(views / "lef/potoroo_dnr.lef") + chain_rows(views / "verilog/potoroo_dnr.v")
            + arrival_rows(views / "sdc") + arc_rows(views / "lib"))


# ARC CHANGES
CLOCK_TREE_TYPES = ("max_clock_tree_path", "min_clock_tree_path")
ARC_KINDS = {
    "setup_rising": "setup", "hold_rising": "hold",
    "max_clock_tree_path": "clock tree", "min_clock_tree_path": "clock tree",
}


def arc_kind(timing_type, table):
    if table.endswith("transition"):
        return "output transition"
    if timing_type == "rising_edge":
        return "clock to output"
    return ARC_KINDS.get(timing_type, timing_type)


def port_group(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def arcs_of(rows):
    found = {}
    for row in rows:
        if row[0] != "arc":
            continue
        key = tuple(row[1:7])
        if key in found:
            sys.exit(f"arc {' '.join(key)} is there twice")
        found[key] = (row[7], [float(value) for value in row[8].split(",")])
    return found


# A table's value for ideal edges and no load, where its index starts at 0
# or it has none.
def ideal_value(table):
    index, values = table
    starts = [axis.split(",")[0] for axis in index.split(";")]
    return values[0] if all(start in ("-", "0.00000") for start in starts) else None


# One entry a table: its key (corner, model, pin, related pin, timing type,
# table), the largest difference of its values, and whether it is within
# ARC_LIMIT_PS. Tables with other indexes are compared at ideal edges where
# both have that point (a scalar table of release 1.1 against a table over
# the input transitions); otherwise they, and a table with no counterpart,
# have no difference.
def arc_changes(reference, current):
    before, after = arcs_of(reference), arcs_of(current)
    changes = []
    for key in sorted(before.keys() | after.keys()):
        change = {"key": key, "difference": None}
        if key not in before:
            change["status"] = "new"
        elif key not in after:
            change["status"] = "gone"
        elif before[key][0] != after[key][0]:
            ideal_before, ideal_after = ideal_value(before[key]), ideal_value(after[key])
            if ideal_before is None or ideal_after is None:
                change["status"] = "index"
            else:
                change["difference"] = ideal_after - ideal_before
                change["status"] = "ok" if abs(change["difference"]) <= ARC_LIMIT_PS else "over"
        else:
            values_before, values_after = before[key][1], after[key][1]
            change["difference"] = max((value_after - value_before for value_before, value_after
                                        in zip(values_before, values_after)), key=abs)
            change["status"] = "ok" if abs(change["difference"]) <= ARC_LIMIT_PS else "over"
        changes.append(change)
    return changes


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


# The change list for the top-level owner, as reStructuredText: each port
# group and arc kind with its tables over the limit, the largest difference
# with its corner, and the mean clock arrivals.
def write_changes(reference_path, views, out):
    lines = reference_path.read_text().splitlines()
    release = re.search(r"release [^,]+, commit \w+", lines[0])
    release = release[0] if release else reference_path.name
    reference = [line.split("\t") for line in lines[1:] if line]
    current = view_rows(views)
    changes = arc_changes(reference, current)

    groups = defaultdict(list)
    for change in changes:
        corner, model, pin, related, timing_type, table = change["key"]
        groups[(port_group(pin), related, arc_kind(timing_type, table))].append(change)
    rows = []
    for (group, related, kind), found in sorted(groups.items()):
        over = [change for change in found if change["status"] != "ok"]
        measured = [change for change in found if change["difference"] is not None]
        largest = max(measured, key=lambda change: abs(change["difference"]), default=None)
        others = len(found) - len(measured)
        rows.append([group, related, kind, len(found), len(over),
                     f"{largest['difference']:+.1f}" if largest else "-",
                     f"{largest['key'][0].upper()} {largest['key'][1]}, {largest['key'][2]}" if largest else "-",
                     f"{others} without counterpart" if others else ""])
    total_over = sum(1 for change in changes if change["status"] != "ok")

    before = {(row[1], row[2]): float(row[3]) for row in reference if row[0] == "arrival"}
    after = {(row[1], row[2]): float(row[3]) for row in current if row[0] == "arrival"}
    arrivals = []
    for clock in ("core_clk", "ring_clk"):
        for corner in CORNERS:
            key = (clock, corner)
            if key in before and key in after:
                arrivals.append([clock, corner.upper(), f"{before[key]:.1f}", f"{after[key]:.1f}",
                                 f"{after[key] - before[key]:+.1f}"])
            else:
                arrivals.append([clock, corner.upper(), f"{before.get(key, '-')}", f"{after.get(key, '-')}", "-"])

    before = {row[1]: row[2:] for row in reference if row[0] == "chain"}
    after = {row[1]: row[2:] for row in current if row[0] == "chain"}
    chains = []
    for name in sorted(before.keys() | after.keys(), key=int):
        length_before, clock_before = (before[name] + ["-"])[:2] if name in before else ("-", "-")
        length_after, clock_after = (after[name] + ["-"])[:2] if name in after else ("-", "-")
        changed = [item for item, old, new in (("clock", clock_before, clock_after),
                                               ("length", length_before, length_after)) if old != new]
        chains.append([name, clock_before, clock_after, length_before, length_after, ", ".join(changed)])

    text = [f".. Generated by flow/handoff/reference.py changes from the hand-off views and the",
            f"   reference table of {release}. Do not edit.",
            "",
            *textwrap.wrap(f"Against {release}: {len(changes)} port-arc tables of the func Liberty models"
                           f" (late and early, SS, TT and FF), of which {total_over} differ by more than"
                           f" {ARC_LIMIT_PS:.0f} ps in some value or have no counterpart. A difference is this"
                           f" release's value less the reference's, in ps; the largest is the one of greatest"
                           f" size over the group's tables, with its corner, model and pin.", 79),
            "",
            *rst_table(["Port group", "Related", "Arc", "Tables", f"Over {ARC_LIMIT_PS:.0f} ps", "Largest", "At", "Note"],
                       rows),
            "",
            "Mean clock arrival at the registers, ps:",
            "",
            *rst_table(["Clock", "Corner", "Reference", "Now", "Change"], arrivals),
            "",
            "Scan chains, each from ``scan_in[i]`` to ``scan_out[i]``, with the clock of its",
            "flip-flops and their number:",
            "",
            *rst_table(["Chain", "Clock, reference", "Clock, now", "Length, reference", "Length, now", "Changed"],
                       chains),
            ""]
    out.write_text("\n".join(text))


# COMPARISON
# Die, pins, straps, the mean core_clk arrival and the clock-tree arcs are
# judged. Chains and the other port arcs are reported: they may change, and
# the change list tells the top-level owner what to re-time.
def compare(reference_path, views, out):
    lines = reference_path.read_text().splitlines()
    release = re.search(r"release [^,]+, commit \w+", lines[0])
    reference = [line.split("\t") for line in lines[1:] if line]
    current = view_rows(views)
    misses = 0
    report = [f"Views against {release[0] if release else reference_path.name}"]

    def by_kind(rows, kind):
        return [row for row in rows if row[0] == kind]

    # Die.
    before, after = by_kind(reference, "die"), by_kind(current, "die")
    if not before or before != after:
        misses += 1
        report.append(f"MISS: die release {' x '.join(before[0][1:]) if before else 'not in the table'}"
                      f" now {' x '.join(after[0][1:]) if after else 'none'} um")
    else:
        report.append(f"die: {' x '.join(after[0][1:])} um ok")

    # Pins and straps, each as its set of rectangles.
    for kind in ("pin", "strap"):
        def shapes(rows):
            grouped = defaultdict(list)
            for row in by_kind(rows, kind):
                grouped[row[1]].append(" ".join(row[2:]))
            return {name: sorted(found) for name, found in grouped.items()}
        before, after = shapes(reference), shapes(current)
        differing = sorted(name for name in before.keys() | after.keys() if before.get(name) != after.get(name))
        misses += len(differing)
        count_before = sum(len(found) for found in before.values())
        count_after = sum(len(found) for found in after.values())
        report.append(f"{kind} shapes: {count_before} in the reference, {count_after} now,"
                      f" {len(differing)} of {len(before.keys() | after.keys())} names differ {'MISS' if differing else 'ok'}")
        for name in differing[:SHOWN]:
            report.append(f"  MISS: {kind} {name} release {before.get(name, 'none')} now {after.get(name, 'none')}")

    # Mean clock arrival. core_clk is judged, since the port budgets count
    # from it; ring_clk is shown.
    before = {(row[1], row[2]): float(row[3]) for row in by_kind(reference, "arrival")}
    after = {(row[1], row[2]): float(row[3]) for row in by_kind(current, "arrival")}
    for clock in ("core_clk", "ring_clk"):
        for corner in CORNERS:
            key = (clock, corner)
            if key not in before or key not in after:
                misses += 1
                report.append(f"MISS: mean {clock} arrival at {corner.upper()} is missing")
                continue
            difference = after[key] - before[key]
            if clock == "core_clk" and abs(difference) > ARRIVAL_LIMIT_PS:
                misses += 1
                report.append(f"MISS: mean {clock} arrival at {corner.upper()} is {after[key]:.1f} ps,"
                              f" {difference:+.1f} ps from the release's {before[key]:.1f} ps (limit {ARRIVAL_LIMIT_PS:.0f} ps)")
                continue
            verdict = "ok" if clock == "core_clk" else "shown"
            report.append(f"mean {clock} arrival at {corner.upper()}: {after[key]:.1f} ps, release {before[key]:.1f} ps,"
                          f" {difference:+.1f} ps {verdict}")

    # Clock-tree arcs, judged value by value, since a parent's tree builder
    # reads the latency from them.
    changes = arc_changes(reference, current)
    tree = [change for change in changes if change["key"][4] in CLOCK_TREE_TYPES]
    if not tree:
        misses += 1
        report.append("MISS: no clock-tree arc in the reference or the views")
    def tree_name(change):
        corner, model, pin, related, timing_type, table = change["key"]
        return f"{pin} {timing_type} {table} at {corner.upper()}, {model} model"
    tree_over = [change for change in tree if change["status"] != "ok"]
    misses += len(tree_over)
    largest = max((change for change in tree if change["difference"] is not None),
                  key=lambda change: abs(change["difference"]), default=None)
    report.append(f"clock-tree arcs: {len(tree)} tables, {len(tree_over)} over {ARC_LIMIT_PS:.0f} ps or without"
                  f" counterpart {'MISS' if tree_over else 'ok'}"
                  + (f", largest {largest['difference']:+.1f} ps ({tree_name(largest)})" if largest else ""))
    for change in tree_over:
        moved = change["status"] if change["difference"] is None else f"moved {change['difference']:+.1f} ps"
        report.append(f"  MISS: clock-tree arc {tree_name(change)} {moved} (limit {ARC_LIMIT_PS:.0f} ps)")

    # Scan chains: reported, not judged.
    before = {row[1]: row[2:] for row in by_kind(reference, "chain")}
    after = {row[1]: row[2:] for row in by_kind(current, "chain")}
    differing = sorted((name for name in before.keys() | after.keys() if before.get(name) != after.get(name)), key=int)
    report.append(f"scan chains (reported, not judged): {len(before)} in the reference, {len(after)} now,"
                  f" {len(differing)} differ in length or clock")
    for name in differing:
        report.append(f"  shown: chain {name} release {' '.join(before.get(name, ['none']))}"
                      f" now {' '.join(after.get(name, ['none']))}")

    # Other port arcs, value by value: reported, not judged. The block's
    # contract with its neighbours is the port budgets, which the budget part
    # judges at the models' pins.
    others = [change for change in changes if change["key"][4] not in CLOCK_TREE_TYPES]
    over = [change for change in others if change["status"] != "ok"]
    report.append(f"port arcs (reported, not judged): {len(others)} tables, {len(over)} differ by more than"
                  f" {ARC_LIMIT_PS:.0f} ps or have no counterpart")
    largest = max((change for change in others if change["difference"] is not None),
                  key=lambda change: abs(change["difference"]), default=None)
    if largest:
        report.append(f"  largest difference {largest['difference']:+.2f} ps: {' '.join(largest['key'])}")
    for change in sorted(over, key=lambda change: -abs(change["difference"] or 1e9))[:SHOWN]:
        shown = "no counterpart" if change["difference"] is None else f"{change['difference']:+.1f} ps"
        report.append(f"  shown: arc {' '.join(change['key'])} {shown}")

    report.append(f"reference: {misses} misses")
    out.write("\n".join(report) + "\n")
    return misses


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("views", type=Path)
    write.add_argument("--release", required=True)
    write.add_argument("--out", type=Path, required=True)
    check = commands.add_parser("compare")
    check.add_argument("reference", type=Path)
    check.add_argument("views", type=Path)
    listing = commands.add_parser("changes")
    listing.add_argument("reference", type=Path)
    listing.add_argument("views", type=Path)
    listing.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    if arguments.command == "write":
        rows = view_rows(arguments.views)
        header = f"# Generated by flow/handoff/reference.py from the hand-off views of {arguments.release}"
        arguments.out.write_text("\n".join([header] + ["\t".join(row) for row in rows]) + "\n")
    elif arguments.command == "changes":
        write_changes(arguments.reference, arguments.views, arguments.out)
    else:
        sys.exit(1 if compare(arguments.reference, arguments.views, sys.stdout) else 0)


if __name__ == "__main__":
    main()
