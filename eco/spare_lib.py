"""Write a Liberty file that holds only the given cells, for mapping onto spares."""
import gzip
import re
import sys


def cell_blocks(text):
    for match in re.finditer(r'^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', text, re.M):
        depth = 0
        for index in range(match.end() - 1, len(text)):
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
                if depth == 0:
                    yield match.group(1), match.start(), index + 1
                    break


def main():
    output, cells, libraries = sys.argv[1], {name.strip() for name in sys.argv[2].split(',')}, sys.argv[3:]
    header = None
    found = {}
    for path in libraries:
        opener = gzip.open if path.endswith('.gz') else open
        with opener(path, 'rt') as handle:
            text = handle.read()
        blocks = list(cell_blocks(text))
        if header is None and blocks:
            header = text[:blocks[0][1]]
        for name, start, end in blocks:
            if name in cells:
                found[name] = text[start:end]
    missing = cells - set(found)
    if missing:
        sys.exit('spare_lib: cells not found: ' + ' '.join(sorted(missing)))
    with open(output, 'w') as handle:
        handle.write(header)
        for name in sorted(found):
            handle.write(found[name] + '\n')
        handle.write('}\n')


if __name__ == '__main__':
    main()
