#!/usr/bin/env python3
"""Draw a small PNG of a routed design's placement, coloured by unit."""

import argparse
import json
import re
import struct
import sys
import zlib

sys.path.insert(0, "flow")

from floorplan import FILLER_PREFIX, SHELL, region_of_cell  # noqa: E402

SCALE = 4
WIDTH, HEIGHT = 128, 96

# colour of each engine copy and shell region; the shell's boxes are drawn
# in black
ENGINES = [
    ("variant.engine.g_copy[0].", (214, 39, 40)),
    ("variant.engine.g_copy[1].", (31, 119, 180)),
    ("variant.engine.g_copy[2].", (44, 160, 44)),
    ("variant.engine.g_copy[3].", (148, 103, 189)),
    ("variant.engine.", (140, 86, 75)),
]
REGIONS = {
    "control": (127, 127, 127),
    "hub": (227, 119, 194),
    "network": (23, 190, 207),
    "camera0": (255, 127, 14),
    "camera1": (188, 189, 34),
    "camera2": (255, 187, 120),
    "camera3": (219, 219, 141),
}
OTHER = (90, 90, 90)
BACKGROUND = (255, 255, 255)
OUTLINE = (0, 0, 0)


def write_png(path, pixels, width, height):
    rows = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed", help="nextpnr --write JSON")
    parser.add_argument("png")
    args = parser.parse_args()

    with open(args.routed) as handle:
        design = json.load(handle)
    top = next(iter(design["modules"].values()))
    pixels = [[BACKGROUND] * (WIDTH * SCALE) for _ in range(HEIGHT * SCALE)]
    placed = 0
    for name, cell in top["cells"].items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/", bel)
        if not match or name.startswith(FILLER_PREFIX):
            continue
        x, y = int(match.group(1)), int(match.group(2))
        colour = next((c for prefix, c in ENGINES if name.startswith(prefix)), None)
        if colour is None:
            colour = REGIONS.get(region_of_cell("S", name), OTHER)
        for dy in range(SCALE):
            for dx in range(SCALE):
                pixels[y * SCALE + dy][x * SCALE + dx] = colour
        placed += 1
    if placed == 0:
        sys.exit("placement_png: no placed cell found")

    # outline every shell box
    for region in SHELL.values():
        for x0, y0, x1, y1 in region["boxes"]:
            for x in range(x0 * SCALE, (x1 + 1) * SCALE):
                pixels[y0 * SCALE][x] = OUTLINE
                pixels[(y1 + 1) * SCALE - 1][x] = OUTLINE
            for y in range(y0 * SCALE, (y1 + 1) * SCALE):
                pixels[y][x0 * SCALE] = OUTLINE
                pixels[y][(x1 + 1) * SCALE - 1] = OUTLINE
    write_png(args.png, pixels, WIDTH * SCALE, HEIGHT * SCALE)
    print(f"placement_png: {placed} cells drawn into {args.png}")


if __name__ == "__main__":
    main()
