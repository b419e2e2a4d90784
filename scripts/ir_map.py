"""Draw a static IR-drop map (a voltage file of the drop analysis) as a PNG, worst point marked."""
import argparse
import csv
import struct
import zlib

import numpy as np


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


# Blue at no drop, through green and yellow, to red at the scale's top.
def colour(fraction):
    stops = np.array([[0, 0, 160], [0, 170, 220], [40, 200, 60], [250, 220, 0], [230, 30, 20]], float)
    position = np.clip(fraction, 0.0, 1.0) * (len(stops) - 1)
    low = np.floor(position).astype(int).clip(0, len(stops) - 2)
    weight = (position - low)[..., None]
    return (stops[low] * (1 - weight) + stops[low + 1] * weight).astype(np.uint8)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltages")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--ground", action="store_true", help="the net is ground: drop is the voltage itself")
    parser.add_argument("--scale-pct", type=float, default=3.0, help="drop at the top of the colour scale")
    parser.add_argument("--die", type=float, nargs=2, default=(168.48, 112.32))
    parser.add_argument("--pixels-per-um", type=float, default=5.0)
    args = parser.parse_args()

    points = []
    with open(args.voltages) as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if args.ground else args.supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"]))
    if not points:
        raise SystemExit(f"{args.voltages}: no points")

    # Worst drop in each 1 um bin; empty bins take the nearest bin of their row, then column.
    columns = int(np.ceil(args.die[0]))
    rows = int(np.ceil(args.die[1]))
    grid = np.full((rows, columns), np.nan)
    for x, y, drop, _ in points:
        column = min(columns - 1, int(x))
        row = min(rows - 1, rows - 1 - int(y))
        if np.isnan(grid[row, column]) or drop > grid[row, column]:
            grid[row, column] = drop
    for axis in (1, 0):
        lines = grid if axis == 1 else grid.T
        for line in lines:
            known = np.nonzero(~np.isnan(line))[0]
            if len(known):
                nearest = np.searchsorted(known, np.arange(len(line))).clip(0, len(known) - 1)
                before = (nearest - 1).clip(0)
                pick = np.where(np.abs(known[before] - np.arange(len(line))) < np.abs(known[nearest] - np.arange(len(line))),
                                known[before], known[nearest])
                line[:] = line[pick]
    scale = int(args.pixels_per_um)
    image = colour(np.kron(np.nan_to_num(grid), np.ones((scale, scale))) / (args.supply * args.scale_pct / 100.0))
    height, width, _ = image.shape

    x, y, drop, name = max(points, key=lambda point: point[2])
    column = min(width - 1, int(x * scale))
    row = min(height - 1, height - 1 - int(y * scale))
    for offset in range(-12, 13):
        for thickness in (-1, 0, 1):
            image[np.clip(row + offset, 0, height - 1), np.clip(column + thickness, 0, width - 1)] = 0
            image[np.clip(row + thickness, 0, height - 1), np.clip(column + offset, 0, width - 1)] = 0
    write_png(args.png, image)
    print(f"worst {drop * 1000:.1f} mV ({100 * drop / args.supply:.2f}%) at ({x:.2f}, {y:.2f}) {name}")


if __name__ == "__main__":
    main()
