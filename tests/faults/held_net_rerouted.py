"""Deliberate test bug: one held net of metal revision 1 gets other wiring.

The first routed signal net of the revision's final DEF that the patch did
not touch and the route did not release has its first routing point moved one M2 pitch (36 nm) east, as if
the route had moved a neighbour's wire."""
import re
import sys

DEF = 'build/flow/results/asap7/potoroo_dnr/m1/6_final.def'
REPORTS = 'build/flow/reports/asap7/potoroo_dnr/m1'

touched = {line.strip() for line in open(f'{REPORTS}/6_0_eco_nets.txt') if line.strip()}
touched |= {line.split('\t')[0] for line in open(f'{REPORTS}/6_0_eco_released_nets.tsv') if line.strip()}
lines = open(DEF).read().split('\n')
inside = False
name = None
for number, line in enumerate(lines):
    if re.match(r'^NETS \d+ ;', line):
        inside = True
        continue
    if not inside:
        continue
    if line.startswith('END NETS'):
        break
    head = re.match(r'^\s*- (\S+)', line)
    if head:
        name = head.group(1)
    routed = re.match(r'^(\s*\+ ROUTED \S+ \( )(-?\d+)( .*)$', line)
    if routed and name not in touched and '+ USE CLOCK' not in line:
        lines[number] = f'{routed.group(1)}{int(routed.group(2)) + 36}{routed.group(3)}'
        open(DEF, 'w').write('\n'.join(lines))
        print(f'held net {name}: first point moved 36 nm east')
        sys.exit(0)
sys.exit('no held routed net in ' + DEF)
