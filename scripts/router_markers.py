"""Count the router's markers in a report of scripts/router_markers.tcl by rule and layer."""
import re
import sys
from collections import Counter

HEADER = re.compile(r'^# router_markers: .*, (\d+) markers, .*$')
KIND = re.compile(r'^violation type: (\S.*?)\s*$')
SOURCES = re.compile(r'^\s+srcs: (.*?)\s*$')
BOX = re.compile(r'^\s+bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*\(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer (\S+)\s*$')


def fail(message):
    print(f'ROUTER MARKERS FAIL: {message}')
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f'cannot read {path}: {error.strerror}')
    if not lines:
        fail(f'{path} is empty')
    header = HEADER.match(lines[0])
    if not header:
        fail(f'{path}:1: no header line of scripts/router_markers.tcl')
    expected = int(header.group(1))

    # Each marker is three lines: type, sources, box.
    markers = []
    kind = sources = None
    for number, line in enumerate(lines[1:], start=2):
        if not line.strip():
            continue
        if match := KIND.match(line):
            if kind is not None:
                fail(f'{path}:{number}: marker without its box before this line')
            kind, sources = match.group(1), None
        elif match := SOURCES.match(line):
            if kind is None or sources is not None:
                fail(f'{path}:{number}: sources out of place')
            sources = match.group(1)
        elif match := BOX.match(line):
            if kind is None or sources is None:
                fail(f'{path}:{number}: box out of place')
            x0, y0, x1, y1 = (float(value) for value in match.group(1, 2, 3, 4))
            nets = re.findall(r'net:(\S+)', sources)
            markers.append({'kind': kind, 'layer': match.group(5), 'box': (x0, y0, x1, y1),
                            'nets': nets, 'sources': sources})
            kind = sources = None
        else:
            fail(f'{path}:{number}: unreadable line: {line.strip()[:80]}')
    if kind is not None:
        fail(f'{path}: last marker has no box (report cut short?)')
    if len(markers) != expected:
        fail(f'{path}: {len(markers)} markers read, the header says {expected}')
    return lines[0], markers


def main():
    if len(sys.argv) != 2:
        fail('usage: router_markers.py REPORT')
    header, markers = read_report(sys.argv[1])
    print(header.lstrip('# '))

    # TABLE
    counts = Counter((marker['kind'], marker['layer']) for marker in markers)
    pairs = Counter((marker['kind'], marker['layer']) for marker in markers if len(marker['nets']) > 1)
    layers = sorted({layer for _, layer in counts}, key=lambda name: (len(name), name))
    kinds = sorted({kind for kind, _ in counts})
    width = max([len('rule')] + [len(kind) for kind in kinds])
    print(f'{"rule":<{width}} {"layer":<5} {"markers":>7} {"two nets":>8}')
    for kind in kinds:
        for layer in layers:
            if counts[kind, layer]:
                print(f'{kind:<{width}} {layer:<5} {counts[kind, layer]:>7} {pairs[kind, layer]:>8}')
    print(f'{"total":<{width}} {"":<5} {len(markers):>7} {sum(pairs.values()):>8}')
    print('by layer: ' + ', '.join(f'{layer} {sum(counts[kind, layer] for kind in kinds)}' for layer in layers))


if __name__ == '__main__':
    main()
