#!/usr/bin/env python3
"""Draw the placement of a routed design (nextpnr --write JSON) as a small PNG, coloured by unit."""

import argparse
import json
import re
import struct
import zlib

UNITS = [
    ("rx_port", (230, 120, 40)),
    ("parser", (60, 140, 230)),
    ("decompressor", (40, 190, 190)),
    ("merge_store", (200, 50, 60)),
    ("output_path", (120, 200, 60)),
    ("reg_block", (160, 90, 200)),
    ("u_trace_", (240, 210, 40)),
    ("u_sdram_controller", (140, 90, 40)),
    ("u_status_transmit", (240, 130, 200)),
    ("u_host_bridge", (30, 60, 150)),
]
OTHER = (150, 150, 150)
SCALE = 5


def unit_colour(name):
    for key, colour in UNITS:
        if key in name:
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("png")
    args = parser.parse_args()

    module = next(iter(json.load(open(args.design))["modules"].values()))
    placed = []
    for name, cell in module["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if match:
            placed.append((int(match.group(1)), int(match.group(2)), unit_colour(name)))

    width = (max(x for x, _, _ in placed) + 2) * SCALE
    height = (max(y for _, y, _ in placed) + 2) * SCALE
    pixels = [[(255, 255, 255)] * width for _ in range(height)]
    for x, y, colour in placed:
        for dy in range(SCALE - 1):
            for dx in range(SCALE - 1):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
    write_png(args.png, width, height, pixels)
    print(f"placement: {len(placed)} cells drawn into {args.png} ({width} x {height})")
    for key, colour in UNITS:
        print(f"placement:   {key}: rgb{colour}")


if __name__ == "__main__":
    main()
