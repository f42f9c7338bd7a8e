#!/usr/bin/env python3
# Placement map of a change

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (0, 0, 0)
CELL = (70, 70, 70)
MACRO = (40, 60, 110)
CHANGED_MACRO = (120, 40, 40)
REMOVED = (0, 200, 255)
ADDED = (255, 40, 40)
REGISTER = (255, 230, 0)


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))
    return sizes


def read_def(path):
    units = 1000
    components = {}
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    die = tuple(int(value) / units for value in box.groups())
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        sys.exit(f"MAP ERROR: no COMPONENTS section in {path}")
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        match = re.match(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if match:
            name, master, x, y, orient = match.groups()
            components[name] = (master, int(x) / units, int(y) / units, orient)
    if not components:
        sys.exit(f"MAP ERROR: no placed components in {path}")
    return die, components


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="DEF of the start")
    parser.add_argument("--changed", required=True, help="DEF after the change")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--area", help="x0,y0,x1,y1 in um")
    parser.add_argument("--mark", action="append", default=[], help="glob of cells drawn large")
    parser.add_argument("--changed-master", action="append", default=[],
                        help="a block whose contents changed, drawn in dark red")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lef)
    die, start = read_def(arguments.start)
    _, changed = read_def(arguments.changed)
    x0, y0, x1, y1 = die
    if arguments.area:
        x0, y0, x1, y1 = (float(value) for value in arguments.area.split(","))
    scale = arguments.width / (x1 - x0)
    width = arguments.width
    height = max(1, int((y1 - y0) * scale))
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(x, y, w, h, color, minimum=1):
        left = int((x - x0) * scale)
        right = max(left + minimum, int((x + w - x0) * scale))
        top = height - max(int((y + h - y0) * scale), int((y - y0) * scale) + minimum)
        bottom = height - int((y - y0) * scale)
        for row in range(max(0, top), min(height, bottom)):
            start_index = (row * width + max(0, left)) * 3
            end_index = (row * width + min(width, right)) * 3
            if end_index > start_index:
                pixels[start_index:end_index] = bytes(color) * ((end_index - start_index) // 3)

    def draw(components, names, color, minimum=1):
        for name in names:
            master, x, y, orient = components[name]
            if master not in sizes:
                sys.exit(f"MAP ERROR: no LEF size for {master}")
            w, h = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                w, h = h, w
            fill(x, y, w, h, color, minimum)

    fillers = lambda names: [n for n in names if not n.startswith("FILLER")]
    kept = fillers(name for name in changed if name in start)
    macros = [name for name in kept if changed[name][0].startswith("RM_") or changed[name][0] in sizes
              and sizes[changed[name][0]][0] > 100]
    changed_blocks = [name for name in macros if changed[name][0] in arguments.changed_master]
    macros = [name for name in macros if name not in changed_blocks]
    cells = [name for name in kept if name not in macros and name not in changed_blocks]
    removed = fillers(name for name in start if name not in changed)
    added = fillers(name for name in changed if name not in start)
    marked = [name for name in added if any(re.fullmatch(pattern.replace("*", ".*"), name.replace("\\", ""))
                                            for pattern in arguments.mark)]
    draw(changed, macros, MACRO)
    draw(changed, changed_blocks, CHANGED_MACRO)
    draw(changed, cells, CELL)
    draw(start, removed, REMOVED, 3)
    draw(changed, [name for name in added if name not in marked], ADDED, 3)
    draw(changed, marked, REGISTER, 7)
    write_png(arguments.out, width, height, pixels)
    print(f"MAP: {len(added)} added (red, marked in yellow: {len(marked)}), {len(removed)} removed (cyan), "
          f"{len(cells)} kept cells, {len(changed_blocks)} changed blocks, {width}x{height} pixels, {arguments.out}")


if __name__ == "__main__":
    main()
