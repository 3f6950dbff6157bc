#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 netlist as a small PNG, one colour per top-level unit."""
import argparse
import json
import re
import struct
import sys
import zlib

PALETTE = [
    (230, 25, 75), (60, 180, 75), (255, 200, 25), (0, 130, 200), (245, 130, 48),
    (145, 30, 180), (70, 240, 240), (240, 50, 230), (210, 245, 60), (250, 190, 212),
    (0, 128, 128), (170, 110, 40), (128, 0, 0), (170, 255, 195), (128, 128, 0),
    (0, 0, 128), (255, 215, 180),
]


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(c for px in row for c in px) for row in pixels)
    def chunk(tag, data):
        body = tag + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    png = b"\x89PNG\r\n\x1a\n"
    png += chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
    png += chunk(b"IDAT", zlib.compress(raw, 9))
    png += chunk(b"IEND", b"")
    with open(path, "wb") as handle:
        handle.write(png)


def unit_of(name, depth):
    parts = re.split(r"[.]", name.lstrip("\\"))
    return ".".join(parts[:depth]) if len(parts) > depth else "(top)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="routed JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--scale", type=int, default=4)
    parser.add_argument("--depth", type=int, default=1, help="hierarchy levels that name a unit")
    parser.add_argument("--legend", help="write the unit colours to this text file")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        design = json.load(handle)
    module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
    cells = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            continue
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            cells.append((int(match.group(1)), int(match.group(2)), unit_of(name, args.depth), cell["type"]))
    if not cells:
        sys.exit("placement_png: no placed cells found in %s" % args.netlist)

    units = sorted({c[2] for c in cells}, key=lambda u: -sum(1 for c in cells if c[2] == u))
    colour = {u: PALETTE[i] if i < len(PALETTE) else (200, 200, 200) for i, u in enumerate(units)}
    width = (max(c[0] for c in cells) + 2) * args.scale
    height = (max(c[1] for c in cells) + 2) * args.scale
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x, y, unit, _ in cells:
        for dy in range(args.scale - 1):
            for dx in range(args.scale - 1):
                pixels[y * args.scale + dy][x * args.scale + dx] = colour[unit]
    write_png(args.png, width, height, pixels)
    if args.legend:
        with open(args.legend, "w") as handle:
            for unit in units:
                handle.write("%-28s rgb%s %d cells\n" % (unit, colour[unit], sum(1 for c in cells if c[2] == unit)))


if __name__ == "__main__":
    main()
