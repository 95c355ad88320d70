#!/usr/bin/env python3
"""Draw the placement of a routed nextpnr-ecp5 design as a small PNG.

Each tile is a square of SCALE pixels, coloured by the unit of the first cell
placed there (the first part of the cell's hierarchical name).
usage: placement_png.py ROUTED.json OUT.png [unit=colour ...]
"""
import json
import re
import struct
import sys
import zlib

SCALE = 4
COLUMNS, ROWS = 126, 95
BACKGROUND = (24, 24, 24)
EMPTY_TILE = (48, 48, 48)
DEFAULT_COLOURS = {
    "rx": (230, 90, 60),
    "framer": (80, 160, 230),
    "timing": (240, 200, 60),
    "clocks": (200, 200, 200),
    "resets": (150, 150, 150),
    "registers": (120, 210, 120),
    "cluster": (200, 100, 220),
    "sorter": (90, 220, 200),
    "linker": (250, 140, 0),
    "finalize": (120, 120, 250),
    "trigger": (230, 230, 230),
}

# instances inside the trigger path, by generate block or instance name
TRIGGER_UNITS = {"cluster": "cluster", "sort": "sorter", "link": "linker", "final_unit": "finalize"}


def png(width, height, pixels):
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    return (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
            + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    colours = dict(DEFAULT_COLOURS)
    for pair in sys.argv[3:]:
        unit, _, value = pair.partition("=")
        colours[unit] = tuple(int(value[i:i + 2], 16) for i in (0, 2, 4))

    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    modules = [module for module in design["modules"].values() if module.get("cells")]
    if not modules:
        sys.exit("placement_png.py: no cells in the design")

    tiles = {}
    placed = 0
    for name, cell in modules[0]["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match:
            continue
        placed += 1
        parts = re.split(r"[.\\/]", name.lstrip("\\"), maxsplit=2)
        unit = parts[0]
        if unit == "trigger" and len(parts) > 1:
            unit = TRIGGER_UNITS.get(re.sub(r"\[.*", "", parts[1]), "trigger")
        tiles.setdefault((int(match.group(1)), int(match.group(2))), unit)
    if not placed:
        sys.exit("placement_png.py: no cell has a placement (NEXTPNR_BEL)")

    pixels = [[BACKGROUND] * (COLUMNS * SCALE) for _ in range(ROWS * SCALE)]
    for row in range(ROWS):
        for column in range(COLUMNS):
            unit = tiles.get((column, row))
            colour = EMPTY_TILE if unit is None else colours.get(unit, (255, 255, 255))
            for y in range(row * SCALE + 1, row * SCALE + SCALE):
                for x in range(column * SCALE + 1, column * SCALE + SCALE):
                    pixels[y][x] = colour

    with open(sys.argv[2], "wb") as handle:
        handle.write(png(COLUMNS * SCALE, ROWS * SCALE, pixels))
    print(f"placement_png.py: {placed} cells on {len(tiles)} tiles")


if __name__ == "__main__":
    main()
