#!/usr/bin/env python3
import math
import random
import sys

ANGLES = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 24) for i in range(18)]


def rotate(radius, angle, ofs, origin, scale):
    theta = (angle + ofs) % 2 ** 20
    sector = theta >> 16
    falling = (theta >> 19) == 0

    rk = (radius * 39797) >> 14
    x, y = [(rk, 0), (0, rk), (-rk, 0), (0, -rk)][theta >> 18]
    z = (theta & 0x3FFFF) << 4
    for i in range(18):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - ANGLES[i]
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + ANGLES[i]

    d = (x >> 2) - origin
    u = (d * scale) >> 14 if d >= 0 else 0
    offgrid = d < 0 or u >= 2 ** 19
    pos = (2 ** 19 - 1 - u) if falling else u
    return offgrid, pos & 0x7FFFF, sector


def signed(value, bits):
    return value - (1 << bits) if value >> (bits - 1) else value


def sample(rng, kind):
    radius = rng.randrange(2 ** 20)
    angle = rng.randrange(2 ** 20)
    ofs = rng.randrange(2 ** 20)
    origin = rng.randrange(-2 ** 20, 2 ** 20)
    scale = rng.randrange(2 ** 16)
    if kind == 1:
        scale = rng.randrange(0x1000, 0x4000)
        origin = rng.randrange(-2 ** 19, 2 ** 18)
    elif kind == 2:
        quarter = rng.randrange(4) << 18
        angle = (quarter + rng.choice([0, 1, -1, 2 ** 17, 2 ** 19])) % 2 ** 20
        ofs = rng.choice([0, 0, 2 ** 19, 2 ** 20 - 1])
        radius = rng.choice([0, 1, 2 ** 20 - 1, 2 ** 19, rng.randrange(2 ** 20)])
        origin = rng.choice([0, -2 ** 20, 2 ** 20 - 1, -rng.randrange(2 ** 20)])
        scale = rng.choice([0, 0x4000, 0xFFFF, 0x2000])
    return radius, angle, ofs, origin, scale


def main():
    count = int(sys.argv[1])
    path = sys.argv[2]
    rng = random.Random(int(sys.argv[3]) if len(sys.argv) > 3 else 1)
    corners = []
    for quarter in range(8):
        for radius in [0, 1, 1000, 2 ** 19, 2 ** 20 - 1]:
            corners.append((radius, quarter << 17, 0, 0, 0x4000))
            corners.append((radius, quarter << 17, 0, -2 ** 18, 0x4000))
    lines = []
    for index in range(count):
        if index < len(corners):
            radius, angle, ofs, origin, scale = corners[index]
        else:
            radius, angle, ofs, origin, scale = sample(rng, index % 3)
        offgrid, pos, sector = rotate(radius, angle, ofs, origin, scale)
        stimulus = (radius << 77) | (angle << 57) | (ofs << 37) | ((origin % 2 ** 21) << 16) | scale
        expect = (int(offgrid) << 23) | (sector << 19) | pos
        lines.append(f"{stimulus:025x} {expect:06x}")
    with open(path + ".stim", "w") as handle:
        handle.write("\n".join(line.split()[0] for line in lines) + "\n")
    with open(path + ".expect", "w") as handle:
        handle.write("\n".join(line.split()[1] for line in lines) + "\n")


if __name__ == "__main__":
    main()
