#!/usr/bin/env python3
# ============================================================================
# layout_image.py : PNG of a layout with its units coloured
# ============================================================================

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

UNIT_COLOURS = [
    ("u_upsampler",   (80, 220, 60)),
    ("u_sad_array",   (240, 220, 40)),
    ("u_window_ctrl", (90, 210, 160)),
    ("u_result",      (230, 100, 140)),
    ("u_apb_regs",    (240, 110, 30)),
]
OTHER_CELL = (120, 120, 150)
MARKED = (255, 255, 255)
MEMORY = (70, 70, 80)
MEMORY_EDGE = (200, 200, 200)
BACKGROUND = (0, 0, 0)
LEFT_OUT = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
                name = None
    return sizes


def components(def_file):
    text = Path(def_file).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    if not die or not section:
        raise ValueError(f"{def_file}: no die area or components")
    pattern = re.compile(r"- (\S+) (\S+)(?:.|\n)*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)")
    found = [(m.group(1), m.group(2), int(m.group(3)) / units, int(m.group(4)) / units, m.group(5))
             for m in pattern.finditer(section.group(2))]
    if len(found) != int(section.group(1)):
        raise ValueError(f"{def_file}: read {len(found)} of {section.group(1)} components")
    width = (int(die.group(3)) - int(die.group(1))) / units
    height = (int(die.group(4)) - int(die.group(2))) / units
    return width, height, found


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--window", nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"),
                        help="part of the die to draw, in um")
    parser.add_argument("--mark", help="pattern of instance names drawn in white")
    args = parser.parse_args()

    sizes = master_sizes(args.lef)
    die_width, die_height, placed = components(args.def_file)
    x_low, y_low, x_high, y_high = args.window or (0.0, 0.0, die_width, die_height)
    marked = re.compile(args.mark) if args.mark else None
    width = args.width
    height = round(width * (y_high - y_low) / (x_high - x_low))
    scale = width / (x_high - x_low)
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x0, y0, x1, y1, colour, edge=None):
        if x1 < x_low or x0 > x_high or y1 < y_low or y0 > y_high:
            return
        left, right = max(0, int((x0 - x_low) * scale)), min(width - 1, int((x1 - x_low) * scale))
        top, bottom = max(0, int((y_high - y1) * scale)), min(height - 1, int((y_high - y0) * scale))
        for row in range(top, bottom + 1):
            for column in range(left, right + 1):
                on_edge = edge and (row in (top, bottom) or column in (left, right))
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(edge if on_edge else colour)

    missing = set()
    memories = []
    for name, master, x, y, orient in placed:
        if LEFT_OUT.match(master):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        size_x, size_y = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if master.startswith("fakeram"):
            memories.append((x, y, x + size_x, y + size_y))
            continue
        colour = next((colour for prefix, colour in UNIT_COLOURS if name.startswith(prefix)), OTHER_CELL)
        if marked and marked.match(name):
            colour = MARKED
        fill(x, y, x + size_x, y + size_y, colour)
    for box in memories:
        fill(*box, MEMORY, MEMORY_EDGE)
    if missing:
        print(f"layout_image: FAIL, no LEF size for {', '.join(sorted(missing))}")
        return 1

    write_png(args.out, pixels, width, height)
    print(f"layout_image: {args.out}, {width} x {height}, {len(memories)} memories")
    return 0


if __name__ == "__main__":
    sys.exit(main())
