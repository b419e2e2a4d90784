"""Draw a placed or routed block from an instance listing (scripts/layout_dump.tcl) as a PNG."""
import argparse
import struct
import zlib

import numpy as np

UNITS = [
    ("u_phase", (230, 25, 75)), ("u_unwrap", (245, 130, 49)), ("u_stream_in", (154, 99, 36)),
    ("u_line_buffer", (128, 128, 0)), ("u_window.", (60, 180, 75)), ("u_weight.", (70, 200, 200)),
    ("u_weight_sum", (0, 128, 128)), ("u_window_f0", (67, 99, 216)), ("u_slice_f0", (67, 99, 216)),
    ("u_window_f1", (145, 30, 180)), ("u_slice_f1", (145, 30, 180)), ("u_reciprocal", (240, 50, 230)),
    ("u_norm_f0", (0, 0, 117)), ("u_norm_f1", (128, 0, 0)), ("u_stream_out", (170, 255, 195)),
    ("u_config", (255, 225, 25)), ("u_ring_node", (255, 225, 25)), ("u_pipe_control", (169, 169, 169)),
]
OTHER = (200, 200, 200)
MACRO = (60, 60, 60)
SPARE = (0, 0, 0)
USED = (255, 0, 0)
SKIPPED = ("TAPCELL", "FILL", "DECAP")


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))


def wire_segments(path):
    """Segments between the consecutive points of each path in a wire file, by net."""
    nets = {}
    name = None
    last = None
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "net":
            name = fields[1]
            nets[name] = []
        if fields[0] in ("net", "path", "junction", "short", "end"):
            last = None
        elif fields[0] in ("point", "point_ext"):
            point = (int(fields[2]), int(fields[3]))
            if last is not None and last != point:
                nets[name].append((last, point))
            last = point
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tsv")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--used", help="list of used spares, drawn in red (eco/used_spares.tsv)")
    parser.add_argument("--wires", action="append", default=[],
                        help="wiring of a held route round's routed nets (6_0_held_wires_N.txt), drawn in "
                        "black over the cells, two pixels wide; give the rounds in order, since a net of a "
                        "later round replaces its wiring from an earlier one")
    args = parser.parse_args()
    used = set()
    if args.used:
        used = {line.split("\t")[0] for line in open(args.used) if not line.startswith("#")}

    rows = [line.rstrip("\n").split("\t") for line in open(args.tsv)]
    die = next(row for row in rows if row[0] == "die")
    x_min, y_min, x_max, y_max = (int(value) for value in die[1:5])
    scale = args.width / (x_max - x_min)
    height = int((y_max - y_min) * scale)
    image = np.full((height, args.width, 3), 255, dtype=np.uint8)

    # Macros first, then cells, then the spares three pixels tall on top
    for layer in ("macro", "cell", "spare", "used"):
        for name, x0, y0, x1, y1, master in rows:
            if name == "die" or master.startswith(SKIPPED):
                continue
            kind = "macro" if master.startswith("fakeram") else "spare" if name.startswith("spare") else "cell"
            if name in used:
                kind = "used"
            if kind != layer:
                continue
            if kind == "cell":
                colour = next((c for unit, c in UNITS if name.startswith(unit)), OTHER)
            else:
                colour = {"macro": MACRO, "spare": SPARE, "used": USED}[kind]
            left = int((int(x0) - x_min) * scale)
            right = max(left + 1, int((int(x1) - x_min) * scale))
            top = height - max(1, int((int(y1) - y_min) * scale))
            if kind == "used":
                left, right, top = left - 2, right + 2, top - 2
            bottom = max(top + (3 if kind == "spare" else 5 if kind == "used" else 1), height - int((int(y0) - y_min) * scale))
            image[top:bottom, left:right] = colour

    nets = {}
    for path in args.wires:
        nets.update(wire_segments(path))
    for segments in nets.values():
        for (ax, ay), (bx, by) in segments:
            left = int((min(ax, bx) - x_min) * scale)
            right = int((max(ax, bx) - x_min) * scale) + 2
            top = height - int((max(ay, by) - y_min) * scale) - 1
            bottom = height - int((min(ay, by) - y_min) * scale) + 1
            image[max(top, 0):bottom, max(left, 0):right] = 0

    image[0, :] = image[-1, :] = 0
    image[:, 0] = image[:, -1] = 0
    write_png(args.png, image)


if __name__ == "__main__":
    main()
