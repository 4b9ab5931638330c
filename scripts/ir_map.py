#!/usr/bin/env python3
"""Draw a rail's static drop map from a voltage file of the IR checks as a PNG."""

import argparse
import csv
import struct
import sys
import zlib

# colour scale from no drop (dark blue) to the limit (red); over the limit is white
SCALE = [(0.0, (20, 30, 110)), (0.25, (30, 110, 200)), (0.5, (40, 170, 90)), (0.75, (230, 200, 40)),
         (1.0, (210, 40, 30))]
BACKGROUND = (0, 0, 0)


def colour(fraction):
    if fraction > 1.0:
        return (255, 255, 255)
    for (low, low_rgb), (high, high_rgb) in zip(SCALE, SCALE[1:]):
        if fraction <= high:
            part = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * part) for a, b in zip(low_rgb, high_rgb))
    return SCALE[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv (Instance, Terminal, Layer, X, Y, Voltage)")
    parser.add_argument("png")
    parser.add_argument("--supply", type=float, required=True, help="the rail's ideal voltage, 0 for ground")
    parser.add_argument("--nominal", type=float, default=0.7, help="the supply that percentages refer to")
    parser.add_argument("--limit-pct", type=float, required=True, help="drop at the top of the colour scale")
    parser.add_argument("--die", type=float, nargs=2, required=True, metavar=("WIDTH", "HEIGHT"), help="um")
    parser.add_argument("--um-per-pixel", type=float, default=1.0)
    parser.add_argument("--skip", default="", help="instance name prefix to leave out")
    arguments = parser.parse_args()

    columns = int(arguments.die[0] / arguments.um_per_pixel) + 1
    lines = int(arguments.die[1] / arguments.um_per_pixel) + 1
    worst = [[None] * columns for _ in range(lines)]
    count = 0
    peak = 0.0
    with open(arguments.voltages, newline="") as handle:
        for row in csv.DictReader(handle):
            if arguments.skip and row["Instance"].startswith(arguments.skip):
                continue
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                drop = abs(float(row["Voltage"]) - arguments.supply) / arguments.nominal * 100.0
            except (KeyError, ValueError):
                print(f"ir_map: unparsed row {row}", file=sys.stderr)
                return 1
            column = min(columns - 1, max(0, int(x / arguments.um_per_pixel)))
            line = min(lines - 1, max(0, int(y / arguments.um_per_pixel)))
            if worst[line][column] is None or drop > worst[line][column]:
                worst[line][column] = drop
            peak = max(peak, drop)
            count += 1
    if count == 0:
        print("ir_map: no voltage in the file", file=sys.stderr)
        return 1

    # legend bar along the right edge
    legend = 24
    image = []
    for line in reversed(range(lines)):
        row = [BACKGROUND if value is None else colour(value / arguments.limit_pct) for value in worst[line]]
        row += [BACKGROUND] * 4 + [colour(line / (lines - 1))] * (legend - 4)
        image.append(row)
    write_png(arguments.png, columns + legend, lines, image)
    print(f"ir_map: {count} pins, worst {peak:.3f}% of {arguments.nominal} V, scale 0 to {arguments.limit_pct}% "
          f"(legend at the right, bottom to top); {arguments.png}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
