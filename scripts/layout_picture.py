#!/usr/bin/env python3
"""Placement picture of a level, cells coloured by unit."""

import argparse
import os
import struct
import sys
import tempfile
import zlib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan as floorplan  # noqa: E402

UNITS = [
    ("u_issue", (230, 40, 40)),
    ("u_rob", (60, 110, 255)),
    ("u_ingress", (40, 200, 60)),
    ("u_regport", (240, 220, 40)),
    ("u_maint", (40, 220, 220)),
    ("u_dispatch", (255, 140, 0)),
    ("spare", (255, 255, 255)),
]
BACKGROUND = (20, 20, 20)
BLOCKAGE = (70, 30, 80)
MACRO = (120, 80, 90)
OTHER_CELL = (150, 150, 150)
PIN = (255, 0, 255)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 6)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed .odb or .def")
    parser.add_argument("png")
    parser.add_argument("--slice-lef", default="build/adf_slice/views/adf_slice.lef")
    parser.add_argument("--scale", type=float, default=0.5, help="um per pixel")
    args = parser.parse_args()

    # read the layout
    library = floorplan.load_library(args.slice_lef)
    layout = args.layout
    with tempfile.TemporaryDirectory() as folder:
        if layout.endswith(".odb"):
            layout = floorplan.def_from_odb(os.path.abspath(layout), folder)
        design = floorplan.read_def(layout)

    die = design["die"]
    width = int((die[2] - die[0]) / args.scale) + 1
    height = int((die[3] - die[1]) / args.scale) + 1
    pixels = bytearray(BACKGROUND * width * height)

    def fill(box, colour):
        x1, y1, x2, y2 = [int((value - origin) / args.scale) for value, origin in zip(box, (die[0], die[1], die[0], die[1]))]
        for y in range(max(y1, 0), min(max(y2, y1 + 1), height)):
            row = (height - 1 - y) * width
            for x in range(max(x1, 0), min(max(x2, x1 + 1), width)):
                index = (row + x) * 3
                pixels[index:index + 3] = bytes(colour)

    # draw blockages, macros, cells and pins
    for blockage in design["blockages"]:
        if blockage["kind"] == "placement":
            fill(blockage["box"], BLOCKAGE)
    for name, component in design["components"].items():
        master = library["macros"][component["master"]]
        if master["class"] == "BLOCK":
            fill(floorplan.placed_box(component, master), MACRO)
    for name, component in design["components"].items():
        master = library["macros"][component["master"]]
        if master["class"] == "BLOCK" or component["x"] is None or component["master"].startswith("TAPCELL"):
            continue
        colour = next((unit_colour for prefix, unit_colour in UNITS if name.startswith(prefix)), OTHER_CELL)
        fill(floorplan.placed_box(component, master), colour)
    for name, pin in design["pins"].items():
        if pin["x"] is not None and pin["use"] == "SIGNAL":
            fill((pin["x"] - 1, pin["y"] - 1, pin["x"] + 1, pin["y"] + 1), PIN)

    write_png(args.png, width, height, pixels)
    print(f"layout_picture: wrote {args.png} ({width} x {height})")


if __name__ == "__main__":
    main()
