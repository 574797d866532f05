#!/usr/bin/env python3
import argparse
import json
import os
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np

SCALE = 4
LEGEND_WIDTH = 230
TEXT_SCALE = 2

# 3 x 5 glyphs, rows from the top
GLYPHS = {
    "A": "010101111101101", "B": "110101110101110", "C": "011100100100011", "D": "110101101101110",
    "E": "111100110100111", "F": "111100110100100", "G": "011100101101011", "H": "101101111101101",
    "I": "111010010010111", "J": "001001001101010", "K": "101101110101101", "L": "100100100100111",
    "M": "101111111101101", "N": "110101101101101", "O": "010101101101010", "P": "110101110100100",
    "Q": "010101101110011", "R": "110101110101101", "S": "011100010001110", "T": "111010010010010",
    "U": "101101101101111", "V": "101101101101010", "W": "101101111111101", "X": "101101010101101",
    "Y": "101101010010010", "Z": "111001010100111", "0": "111101101101111", "1": "010110010010111",
    "2": "110001010100111", "3": "110001010001110", "4": "101101111001001", "5": "111100110001110",
    "6": "011100111101111", "7": "111001010010010", "8": "111101111101111", "9": "111101111001110",
    "_": "000000000000111", ".": "000000000000010", "[": "110100100100110", "]": "011001001001011",
    "-": "000000111000000", " ": "000000000000000", "(": "010100100100010", ")": "010001001001010",
    "%": "101001010100101", "/": "001001010100100", ",": "000000000010100", ":": "000010000010000",
}

# palette: 0 background, 1 logic tile, 2 ram tile, 3 dsp tile, 4 i/o tile, 5 text, then units
BASE = [(255, 255, 255), (232, 232, 232), (205, 218, 232), (232, 220, 200), (190, 190, 190), (20, 20, 20)]
UNIT_COLOURS = [
    (228, 26, 28), (55, 126, 184), (77, 175, 74), (152, 78, 163), (255, 127, 0), (166, 86, 40),
    (247, 129, 191), (0, 150, 150), (150, 150, 0), (0, 0, 140), (120, 0, 0), (0, 100, 0),
    (0, 200, 255), (255, 215, 0), (140, 60, 255), (90, 90, 90),
]


def tile_class(tile_type):
    if tile_type.startswith("PLC"):
        return 1
    if "EBR" in tile_type:
        return 2
    if "DSP" in tile_type:
        return 3
    if tile_type.startswith(("PIC", "PIO")):
        return 4
    return 0


def unit_of(name, attributes, depth, groups=()):
    for group in groups:
        if name.startswith(group + "."):
            return group
    parts = name.split(".")
    if len(parts) > 1:
        if parts[0] != "card":
            return "top"
        return ".".join(parts[:min(depth, len(parts) - 1)])
    source = attributes.get("src", "")
    match = re.search(r"rtl/([\w/]+)\.sv", source)
    if match:
        return match.group(1)
    return "top"


def draw_text(image, x, y, text, colour):
    for character in text.upper():
        glyph = GLYPHS.get(character, GLYPHS["-"])
        for row in range(5):
            for column in range(3):
                if glyph[row * 3 + column] == "1":
                    top = y + row * TEXT_SCALE
                    left = x + column * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left:left + TEXT_SCALE] = colour
        x += 4 * TEXT_SCALE


def write_png(path, image, palette):
    height, width = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", b"".join(bytes(colour) for colour in palette)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("routed")
    parser.add_argument("output")
    parser.add_argument("--tilegrid", default=None)
    parser.add_argument("--depth", type=int, default=3, help="hierarchy levels that name a unit")
    parser.add_argument("--title", default=None)
    parser.add_argument("--group", action="append", default=[],
                        help="hierarchy prefix drawn as one unit, for example card.memory")
    parser.add_argument("--floorplan", default=None,
                        help="region file written by the floorplan script, default floorplan.json beside routed")
    args = parser.parse_args()

    if not os.path.exists(args.routed):
        sys.exit(f"placement_png: {args.routed} missing, run make pnr first")
    with open(args.routed) as handle:
        design = json.load(handle)
    modules = design.get("modules", {})
    if len(modules) != 1:
        sys.exit(f"placement_png: expected one module in {args.routed}, found {len(modules)}")
    cells = next(iter(modules.values()))["cells"]

    tilegrid_path = args.tilegrid
    if tilegrid_path is None:
        import shutil
        ecppack = shutil.which("ecppack")
        if ecppack is None:
            sys.exit("placement_png: ecppack not found, so the trellis database cannot be located")
        tilegrid_path = os.path.join(os.path.dirname(ecppack), "..", "share", "trellis", "database",
                                     "ECP5", "LFE5U-85F", "tilegrid.json")
    with open(tilegrid_path) as handle:
        tilegrid = json.load(handle)

    background = {}
    for tile_name, tile in tilegrid.items():
        match = re.search(r"R(\d+)C(\d+):", tile_name)
        if not match:
            continue
        location = (int(match.group(2)), int(match.group(1)))
        background[location] = max(background.get(location, 0), tile_class(tile["type"]))
    columns = max(x for x, _ in background) + 1
    rows = max(y for _, y in background) + 1

    placed = defaultdict(Counter)
    unit_counts = Counter()
    unplaced = 0
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL")
        if not bel:
            unplaced += 1
            continue
        match = re.match(r"X(\d+)/Y(\d+)/(\w+)", bel)
        if not match:
            sys.exit(f"placement_png: cannot parse bel {bel} of {name}")
        x, y, site = int(match.group(1)), int(match.group(2)), match.group(3)
        quadrant = "ABCD".index(site[5]) if site.startswith("SLICE") and len(site) > 5 else None
        unit = unit_of(name, cell.get("attributes", {}), args.depth, args.group)
        placed[(x, y, quadrant)][unit] += 1
        unit_counts[unit] += 1
    if unplaced:
        sys.exit(f"placement_png: {unplaced} cells without a bel in {args.routed}, is it routed?")

    ranked = [unit for unit, _ in unit_counts.most_common()]
    shown = ranked[:len(UNIT_COLOURS) - 1]
    colour_index = {unit: len(BASE) + index for index, unit in enumerate(shown)}
    other_index = len(BASE) + len(UNIT_COLOURS) - 1

    width = columns * SCALE + LEGEND_WIDTH
    height = max(rows * SCALE, 40 + 14 * (len(shown) + 3))
    image = np.zeros((height, width), dtype=np.uint8)
    for (x, y), kind in background.items():
        image[y * SCALE:(y + 1) * SCALE, x * SCALE:(x + 1) * SCALE] = kind

    for (x, y, quadrant), counts in placed.items():
        unit = counts.most_common(1)[0][0]
        colour = colour_index.get(unit, other_index)
        if quadrant is None:
            image[y * SCALE:(y + 1) * SCALE, x * SCALE:(x + 1) * SCALE] = colour
        else:
            half = SCALE // 2
            top = y * SCALE + (quadrant // 2) * half
            left = x * SCALE + (quadrant % 2) * half
            image[top:top + half, left:left + half] = colour

    # region outlines
    floorplan_path = args.floorplan or os.path.join(os.path.dirname(os.path.abspath(args.routed)), "floorplan.json")
    if os.path.exists(floorplan_path):
        with open(floorplan_path) as handle:
            regions = json.load(handle).get("regions")
        if not regions:
            sys.exit(f"placement_png: {floorplan_path} has no regions")
        for x0, y0, x1, y1 in regions.values():
            top, bottom = y0 * SCALE, (y1 + 1) * SCALE - 1
            left_edge, right_edge = x0 * SCALE, (x1 + 1) * SCALE - 1
            image[top, left_edge:right_edge + 1] = 5
            image[bottom, left_edge:right_edge + 1] = 5
            image[top:bottom + 1, left_edge] = 5
            image[top:bottom + 1, right_edge] = 5
    elif args.floorplan:
        sys.exit(f"placement_png: {args.floorplan} missing")

    left = columns * SCALE + 10
    title = args.title or os.path.basename(os.path.dirname(os.path.abspath(args.routed)))
    draw_text(image, left, 8, title, 5)
    draw_text(image, left, 22, f"{sum(unit_counts.values())} cells", 5)
    line = 40
    for unit in shown:
        image[line:line + 10, left:left + 10] = colour_index[unit]
        draw_text(image, left + 14, line + 2, f"{unit[-24:]} {unit_counts[unit]}", 5)
        line += 14
    rest = sum(unit_counts[unit] for unit in ranked[len(shown):])
    if rest:
        image[line:line + 10, left:left + 10] = other_index
        draw_text(image, left + 14, line + 2, f"other {rest}", 5)

    write_png(args.output, image, BASE + UNIT_COLOURS)
    size = os.path.getsize(args.output)
    print(f"placement: {args.output}, {width} x {height} pixels, {size // 1024} KB, "
          f"{len(unit_counts)} units, {sum(unit_counts.values())} placed cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
