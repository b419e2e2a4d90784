"""Deliberate test bug: a held wire covers a used spare of metal revision 1.

The patched DEF gets an M2 rectangle, 0.8 x 0.4 um, on the first held net of
its NETS section, centred on the first used spare gate of the revision, so
that no M1-M2 via can land on that spare's pins."""
import re
import sys

RESULTS = 'build/flow/results/asap7/potoroo_dnr/m1'
DEF = f'{RESULTS}/6_0_patched.def'

used = [line.split('\t')[0] for line in open(f'{RESULTS}/used_spares.tsv')
        if not line.startswith('#') and not line.split('\t')[0].endswith('_flop')]
routed = {line.split('\t')[0] for line in open(f'{RESULTS}/6_0_routed_nets.tsv') if not line.startswith('#')}
spare = used[0]
text = open(DEF).read()
place = re.search(r'^\s*- ' + re.escape(spare) + r' \S+ \+ \w+ \( (-?\d+) (-?\d+) \)', text, re.M)
if not place:
    sys.exit(f'{spare} not placed in {DEF}')
x, y = int(place.group(1)) + 100, int(place.group(2)) + 135
lines = text.split('\n')
inside = False
name = None
for number, line in enumerate(lines):
    if re.match(r'^NETS \d+ ;', line):
        inside = True
        continue
    if not inside:
        continue
    head = re.match(r'^\s*- (\S+)', line)
    if head:
        name = head.group(1)
    if name and name not in routed and '+ ROUTED' in line and '+ USE CLOCK' not in line:
        lines[number] = line.replace('+ ROUTED', f'+ ROUTED M2 ( {x} {y} ) RECT ( -400 -200 400 200 )\n      NEW', 1)
        open(DEF, 'w').write('\n'.join(lines))
        print(f'held net {name}: M2 rectangle over {spare} at ({x} {y})')
        sys.exit(0)
sys.exit('no held routed net in ' + DEF)
