#!/usr/bin/env python3
"""Small PNG of a placed design from nextpnr's written JSON, coloured by channel and unit."""

import argparse
import collections
import json
import re
import struct
import sys
import zlib

import numpy as np

DEFAULT_TILEGRID = "/usr/local/share/trellis/database/ECP5/LFE5U-85F/tilegrid.json"
TILE = 6
LEGEND_HEIGHT = 16

CHANNEL_COLOURS = [(214, 40, 40), (40, 160, 60), (40, 90, 220), (230, 140, 20)]
SHARED_COLOUR = (120, 120, 120)
IO_COLOUR = (0, 0, 0)
BACKGROUND = (255, 255, 255)
EBR_BAND = (205, 225, 245)
DSP_BAND = (245, 225, 195)
UNITS = ["sensor_rx", "exposure_rings", "row_flywheel", "merge", "lum_log", "detect_filter", "retinex",
         "frame_stats", "out_port", "channel_regs", "clock_monitor", "reg_port", "clock_reset"]
BLOCK_TYPES = {"DP16KD", "MULT18X18D", "ALU54B"}
IO_TYPES = {"TRELLIS_IO", "IOLOGIC", "SIOLOGIC", "DCCA", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF"}

# 3x5 glyphs, one string of 15 bits per character, rows top to bottom
GLYPHS = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "A": "010101111101101", "B": "110101110101110",
    "C": "111100100100111", "D": "110101101101110", "E": "111100110100111", "F": "111100110100100",
    "H": "101101111101101", "I": "111010010010111", "O": "111101101101111", "P": "111101111100100",
    "R": "110101110101101", "S": "111100111001111", "U": "101101101101111", " ": "000000000000000",
}


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(tag, data):
        return struct.pack(">I", len(data)) + tag + data + struct.pack(">I", zlib.crc32(tag + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def draw_text(image, x, y, text, colour=(0, 0, 0)):
    for character in text.upper():
        bits = GLYPHS.get(character, GLYPHS[" "])
        for index, bit in enumerate(bits):
            if bit == "1":
                row, col = divmod(index, 3)
                image[y + row, x + col] = colour
        x += 4
    return x


def shade(colour, level):
    return tuple(int(c + (255 - c) * level) for c in colour)


def band_tiles(path):
    bands = {}
    try:
        grid = json.load(open(path))
    except OSError:
        return bands
    for name in grid:
        tile, kind = name.split(":")
        match = re.match(r"\w+?_R(\d+)C(\d+)$", tile)
        if not match:
            continue
        if kind.startswith("MIB_EBR"):
            bands[(int(match.group(2)), int(match.group(1)))] = EBR_BAND
        elif kind.startswith("MIB_DSP") or kind.startswith("MIB2_DSP"):
            bands[(int(match.group(2)), int(match.group(1)))] = DSP_BAND
    return bands


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("routed", help="JSON written by nextpnr --write")
    parser.add_argument("png")
    parser.add_argument("--tilegrid", default=DEFAULT_TILEGRID)
    parser.add_argument("--channel-regex", default=r"(?:channel|sensor|port|chan)[_\[]?(\d)")
    parser.add_argument("--mark", action="append", default=[], metavar="X/Y",
                        help="tile to ring in black, for example one where routing stalled")
    args = parser.parse_args()
    marks = []
    for mark in args.mark:
        match = re.match(r"X?(\d+)/Y?(\d+)$", mark.upper())
        if not match:
            parser.error("--mark takes tile coordinates such as X81/Y58, not %s" % mark)
        marks.append((int(match.group(1)), int(match.group(2))))

    design = json.load(open(args.routed))
    modules = design.get("modules", {})
    if len(modules) != 1:
        print("placement_png: expected one module in %s" % args.routed, file=sys.stderr)
        return 1
    cells = next(iter(modules.values()))["cells"]
    channel_pattern = re.compile(args.channel_regex)

    placed = []
    for name, cell in cells.items():
        bel = cell.get("attributes", {}).get("NEXTPNR_BEL", "")
        match = re.match(r"X(\d+)/Y(\d+)/(\S+)", bel)
        if not match:
            continue
        found = channel_pattern.search(name)
        channel = int(found.group(1)) if found and int(found.group(1)) < len(CHANNEL_COLOURS) else None
        unit = next((i for i, u in enumerate(UNITS) if u in name), None)
        placed.append((int(match.group(1)), int(match.group(2)), match.group(3), cell["type"], channel, unit))
    if not placed:
        print("placement_png: no placed cells in %s" % args.routed, file=sys.stderr)
        return 1

    width = (max(p[0] for p in placed) + 2) * TILE
    height = (max(p[1] for p in placed) + 2) * TILE
    image = np.full((height + LEGEND_HEIGHT, width, 3), BACKGROUND, dtype=np.uint8)

    for (x, y), colour in band_tiles(args.tilegrid).items():
        if (x + 1) * TILE <= width and (y + 1) * TILE <= height:
            image[y * TILE:(y + 1) * TILE, x * TILE:(x + 1) * TILE] = colour

    counts = collections.Counter()
    for x, y, site, kind, channel, unit in placed:
        if kind in IO_TYPES and channel is None:
            colour, group = IO_COLOUR, "io"
        elif channel is None:
            colour, group = SHARED_COLOUR, "shared"
        else:
            colour, group = CHANNEL_COLOURS[channel], "channel %d" % channel
        if unit is not None:
            colour = shade(colour, 0.45 * unit / len(UNITS))
        counts[group] += 1
        left, top = x * TILE, y * TILE
        slice_match = re.match(r"SLICE([A-D])", site)
        if slice_match:
            index = "ABCD".index(slice_match.group(1))
            left += (index % 2) * (TILE // 2)
            top += (index // 2) * (TILE // 2)
            image[top:top + TILE // 2, left:left + TILE // 2] = colour
        elif kind in BLOCK_TYPES:
            image[top:top + TILE, left:left + TILE] = (0, 0, 0)
            image[top + 1:top + TILE - 1, left + 1:left + TILE - 1] = colour
        else:
            image[top + 1:top + TILE - 1, left + 1:left + TILE - 1] = colour

    for x, y in marks:
        left, top = max(0, (x - 1) * TILE), max(0, (y - 1) * TILE)
        right, bottom = min(width, (x + 2) * TILE), min(height, (y + 2) * TILE)
        image[top:top + 2, left:right] = (0, 0, 0)
        image[bottom - 2:bottom, left:right] = (0, 0, 0)
        image[top:bottom, left:left + 2] = (0, 0, 0)
        image[top:bottom, right - 2:right] = (0, 0, 0)

    x = 4
    legend = [("CH%d" % i, c) for i, c in enumerate(CHANNEL_COLOURS)]
    legend += [("SHARED", SHARED_COLOUR), ("IO", IO_COLOUR), ("EBR", EBR_BAND), ("DSP", DSP_BAND)]
    for label, colour in legend:
        image[height + 5:height + 11, x:x + 6] = colour
        x = draw_text(image, x + 8, height + 6, label) + 6
    write_png(args.png, image)

    for group in sorted(counts):
        print("placement_png: %-10s %6d cells" % (group, counts[group]))
    print("placement_png: wrote %s (%dx%d)" % (args.png, width, height + LEGEND_HEIGHT))
    return 0


if __name__ == "__main__":
    sys.exit(main())
