"""Draws where an ECO changed a placed layout: the die, its macros and partitions, the cells that the ECO added
(red) and the places of the cells that it removed (blue), from the DEF before and after."""

import argparse
import re
import struct
import zlib

GREY = (200, 200, 200)
DARK = (120, 120, 120)
ADDED = (220, 30, 30)
REMOVED = (30, 60, 220)
WHITE = (255, 255, 255)


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    start = text.index("\nCOMPONENTS")
    end = text.index("END COMPONENTS")
    cells = {}
    for entry in text[start:end].split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", entry, re.S)
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return units, die, cells


def read_sizes(lefs):
    sizes = {}
    for path in lefs:
        name = None
        for line in open(path):
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                name = match.group(1)
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and name:
                sizes[name] = (float(match.group(1)), float(match.group(2)))
    return sizes


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF before the ECO")
    parser.add_argument("final", help="DEF after the ECO")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the sizes of macros and partitions")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    units, die, before = read_def(args.start)
    _, _, after = read_def(args.final)
    sizes = read_sizes(args.lef)
    width = args.width
    scale = width / (die[2] - die[0])
    height = int((die[3] - die[1]) * scale)
    pixels = [WHITE] * (width * height)

    def box(x0, y0, x1, y1, colour):
        left, right = int((x0 - die[0]) * scale), int((x1 - die[0]) * scale)
        top, bottom = int((die[3] - y1) * scale), int((die[3] - y0) * scale)
        for row in range(max(top, 0), min(bottom + 1, height)):
            for column in range(max(left, 0), min(right + 1, width)):
                pixels[row * width + column] = colour

    for name, (master, x, y) in after.items():
        if master in sizes:
            w, h = sizes[master]
            box(x, y, x + w * units, y + h * units, GREY)
            box(x, y, x + w * units, y, DARK)
            box(x, y + h * units, x + w * units, y + h * units, DARK)
            box(x, y, x, y + h * units, DARK)
            box(x + w * units, y, x + w * units, y + h * units, DARK)
    dot = 1.5 / scale
    removed = [cell for name, cell in before.items() if name not in after and not cell[0].startswith("sg13g2_fill")]
    added = [cell for name, cell in after.items() if name not in before and not cell[0].startswith("sg13g2_fill")]
    for _, x, y in removed:
        box(x - dot, y - dot, x + dot, y + dot, REMOVED)
    for _, x, y in added:
        box(x - dot, y - dot, x + dot, y + dot, ADDED)
    box(die[0], die[1], die[2], die[1], DARK)
    box(die[0], die[3], die[2], die[3], DARK)
    box(die[0], die[1], die[0], die[3], DARK)
    box(die[2], die[1], die[2], die[3], DARK)
    write_png(args.output, pixels, width, height)
    print(f"{args.output}: {len(added)} cells added, {len(removed)} removed, {width} x {height} pixels")


if __name__ == "__main__":
    main()
