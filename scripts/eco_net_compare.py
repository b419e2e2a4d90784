"""Compare the signal nets of two DEFs: connections and wiring, clock nets apart."""
import re
import sys


def read_nets(path):
    nets = {}
    inside = False
    entry = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                if re.match(r'^NETS \d+ ;', line):
                    inside = True
                continue
            if line.startswith('END NETS'):
                break
            entry.append(line)
            if line.rstrip().endswith(';'):
                text = ''.join(entry)
                entry = []
                name = text.split()[1]
                head, _, wiring = text.partition('+ ROUTED')
                pins = tuple(sorted(re.findall(r'\(\s*(\S+)\s+(\S+)\s*\)', head)))
                clock = '+ USE CLOCK' in text
                nets[name] = (pins, ' '.join(wiring.split()), clock)
    if not inside:
        sys.exit(f'eco_net_compare: no NETS section in {path}')
    return nets


def main():
    """before.def after.def touched.txt released.tsv

    touched.txt names the nets whose pins the revision changes; released.tsv
    the held nets that were routed again, with their reasons. Any other net
    whose wiring changed, a clock net among those, a net whose pins changed
    without being touched, and a removed net each fail the check."""
    before = read_nets(sys.argv[1])
    after = read_nets(sys.argv[2])
    with open(sys.argv[3]) as handle:
        touched = {line.strip().replace('\\', '') for line in handle if line.strip()}
    released = {}
    with open(sys.argv[4]) as handle:
        for line in handle:
            if line.strip() and not line.startswith('#'):
                name, _, reason = line.rstrip('\n').partition('\t')
                released[name.replace('\\', '')] = reason

    def plain(name):
        return name.replace('\\', '')

    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    reconnected = sorted(name for name in set(before) & set(after) if before[name][0] != after[name][0])
    rewired = sorted(name for name in set(before) & set(after) if before[name][1] != after[name][1])

    unexpected = [name for name in reconnected + added if plain(name) not in touched]
    rerouted_touched = [name for name in rewired if plain(name) in touched]
    rerouted_released = [name for name in rewired if plain(name) in released and plain(name) not in touched]
    rerouted_other = [name for name in rewired if plain(name) not in touched and plain(name) not in released]
    clock_changed = [name for name in rewired if after[name][2] or before[name][2]]

    print(f'nets before {len(before)}, after {len(after)}')
    print(f'nets touched by the patch {len(touched)}: {len(added)} new, {len(reconnected)} with changed pins')
    print(f'nets removed {len(removed)}')
    print(f'held nets released and routed again {len(released)}, '
          f'of them {len(rerouted_released)} with changed wiring')
    for name in sorted(released):
        print(f'  released: {name}: {released[name]}')
    print(f'nets whose wiring changed {len(rewired) + len(added)}: '
          f'{len(rerouted_touched) + len(added)} touched, {len(rerouted_released)} released, '
          f'{len(rerouted_other)} others, {len(clock_changed)} clock nets')
    for name in clock_changed:
        print(f'FAIL clock net rerouted: {name}')
    for name in rerouted_other:
        if name not in clock_changed:
            print(f'FAIL held net rerouted: {name}')
    for name in unexpected:
        print(f'FAIL pins changed on a net the patch did not touch: {name}')
    for name in removed:
        print(f'FAIL net removed: {name}')
    failed = unexpected or removed or rerouted_other or clock_changed
    print('CHECK FAIL' if failed else 'CHECK PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
