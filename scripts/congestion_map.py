#!/usr/bin/env python3
import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy as np

BIN = 7.2
MACRO = (40, 40, 90)
OUTLINE = (120, 200, 255)
KEEPOUT = (90, 50, 60)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            found = re.match(r"\s*MACRO\s+(\S+)", line)
            if found:
                name = found[1]
            found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found[1]), float(found[2]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    box = [int(value) / unit for value in re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)[1]
    cells = [(master, int(x) / unit, int(y) / unit) for master, x, y in re.findall(
        r"^\s*-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", components, re.M)]
    blockages = re.search(r"^BLOCKAGES\s+\d+\s*;(.*?)^END BLOCKAGES", text, re.M | re.S)
    obstructions = []
    if blockages:
        for x0, y0, x1, y1 in re.findall(r"LAYER\s+Metal1\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)", blockages[1]):
            obstructions.append([int(value) / unit for value in (x0, y0, x1, y1)])
    return box, cells, obstructions


def read_report(path):
    tiles = []
    overflow = None
    for line in Path(path).read_text().splitlines():
        found = re.search(r"congestion:(\d+)", line)
        if found:
            overflow = int(found[1])
        found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
        if found and overflow is not None:
            tiles.append(([float(value) for value in found.groups()], overflow))
            overflow = None
    return tiles


def write_png(path, rgb):
    height, width, _ = rgb.shape
    raw = b"".join(b"\x00" + rgb[row].astype(np.uint8).tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="cell density and global-route overflow of a layout, as a PNG")
    parser.add_argument("def_file")
    parser.add_argument("report", help="congestion report of the global router")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--scale", type=float, default=3.6, help="microns per pixel")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    die, cells, obstructions = read_def(args.def_file)
    tiles = read_report(args.report)
    scale = args.scale
    width, height = int(die[2] / scale) + 1, int(die[3] / scale) + 1
    area = np.zeros((height, width))
    macros = []
    missing = set()
    for master, x, y in cells:
        if master not in sizes:
            missing.add(master)
            continue
        cell_width, cell_height = sizes[master]
        if cell_width * cell_height > 1000:
            macros.append((x, y, x + cell_width, y + cell_height))
        elif not master.startswith("sg13g2_fill"):
            area[min(int((y + cell_height / 2) / scale), height - 1), min(int((x + cell_width / 2) / scale), width - 1)] += cell_width * cell_height
    if missing:
        sys.exit(f"FAIL no LEF size for {', '.join(sorted(missing))}")

    # density over bins of one gcell, grey up to full
    step = max(1, round(BIN / scale))
    rows, columns = height // step * step, width // step * step
    binned = area[:rows, :columns].reshape(rows // step, step, columns // step, step).sum(axis=(1, 3)) / (step * scale) ** 2
    grey = np.zeros((height, width))
    grey[:rows, :columns] = np.kron(np.clip(binned, 0, 1) * 200, np.ones((step, step)))
    image = np.stack([grey] * 3, axis=2)

    def box(x0, y0, x1, y1):
        return slice(int(y0 / scale), int(y1 / scale) + 1), slice(int(x0 / scale), int(x1 / scale) + 1)

    for x0, y0, x1, y1 in obstructions:
        image[box(x0, y0, x1, y1)] = KEEPOUT
    for macro in macros:
        image[box(*macro)] = MACRO

    # overflow, orange to red
    overflow = np.zeros((height, width))
    for (x0, y0, x1, y1), amount in tiles:
        overflow[box(x0, y0, x1, y1)] += amount
    hot = overflow > 0
    image[hot] = np.stack([np.full(hot.sum(), 255), 255 - np.clip(overflow[hot] * 60, 0, 255), np.zeros(hot.sum())], axis=1)

    for x0, y0, x1, y1 in macros:
        left, bottom = int(x0 / scale), int(y0 / scale)
        right, top = min(int(x1 / scale), width - 1), min(int(y1 / scale), height - 1)
        image[bottom:top + 1, left] = image[bottom:top + 1, right] = OUTLINE
        image[bottom, left:right + 1] = image[top, left:right + 1] = OUTLINE

    write_png(args.output, image[::-1])
    print(f"{args.output}: {len(tiles)} overflowing gcell edges, {sum(amount for _, amount in tiles)} tracks")


if __name__ == "__main__":
    main()
