"""List the cells of a mapped Yosys netlist (JSON), one pin a line, for flow/metal_eco.tcl."""
import json
import sys


def main():
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    module = design['modules'][sys.argv[2]]

    names = {}
    for name, port in module['ports'].items():
        bits = port['bits']
        for index, bit in enumerate(bits):
            if isinstance(bit, int):
                names[bit] = name if len(bits) == 1 else f'{name}[{index}]'
    for port in module['ports'].values():
        for bit in port['bits']:
            if not isinstance(bit, int):
                sys.exit(f'patch_table: constant {bit!r} on a port')

    def order(name):
        digits = ''.join(ch if ch.isdigit() else ' ' for ch in name).split()
        return [int(d) for d in digits], name

    cells = sorted(module['cells'], key=order)
    labels = {name: f'g{index:02d}' for index, name in enumerate(cells)}

    print(f'# cell\tmaster\tpin\tdirection\tnet, written by eco/patch_table.py from {sys.argv[1]}')
    for cell_name in cells:
        cell = module['cells'][cell_name]
        for pin in sorted(cell['connections']):
            bits = cell['connections'][pin]
            if len(bits) != 1 or not isinstance(bits[0], int):
                sys.exit(f'patch_table: {cell_name}/{pin} is tied to {bits!r}')
            bit = bits[0]
            net = names.get(bit, f'n{bit}')
            direction = cell['port_directions'][pin]
            print(f'{labels[cell_name]}\t{cell["type"]}\t{pin}\t{direction}\t{net}')


if __name__ == '__main__':
    main()
