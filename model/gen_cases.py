#!/usr/bin/env python3
import argparse
import math
import random
import sys
from dataclasses import dataclass, replace
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import ddc_model
from ddc_model import (CHANNELS, PIXELS, QUEUE_DEPTH, THETA_MOD, ChanConfig, Model, TopConfig,
                       cordic_x, pos_ahead, rot_lane)

SECTOR = 1 << 16
HALF_TURN = 1 << 19

TOP_OFS_LO, TOP_OFS_HI, TOP_ORIGIN_LO, TOP_ORIGIN_HI, TOP_SCALE, TOP_LAG = 0x02, 0x03, 0x04, 0x05, 0x06, 0x07
CHAN_HIST_SHIFT, CHAN_MIN_COUNT, CHAN_MARGIN, CHAN_HIST_ADDR, CHAN_HIST_WORD = 0x02, 0x03, 0x04, 0x0A, 0x14
COMMIT = 0x08
DEFERRED = 1 << 31
SKID_DEPTH = 12
BANKS = 4


# position to sample

def locate(u, theta, config):
    for nudge in sorted(range(-64, 65), key=abs):
        found = locate_at(u, theta + nudge, config)
        if found is not None:
            return found
    raise ValueError(f"no radius reaches pixel {u} near angle {theta}")


def locate_at(u, theta, config):
    angle = (theta - config.ofs) % THETA_MOD
    cosine = math.cos(2 * math.pi * theta / THETA_MOD)
    low = config.origin + -(-(u << 14) // config.scale)
    high = config.origin + -(-((u + 1) << 14) // config.scale) - 1
    middle = (low + high) / 2
    radius = round(middle / cosine)
    for _ in range(8):
        radius = min(max(radius, 0), (1 << 20) - 1)
        step = round((middle - (cordic_x(radius, theta) >> 2)) / cosine)
        if step == 0:
            break
        radius += step
    for delta in (0, 1, -1, 2, -2, 3, -3, 4, -4):
        candidate = radius + delta
        if 0 <= candidate < (1 << 20):
            located = rot_lane(candidate, angle, config)
            if located is not None and located.u == u and located.theta == theta:
                return candidate, angle
    return None


class Scene:
    def __init__(self, seed, noise=1):
        self.rng = random.Random(seed)
        self.noise = noise
        self.defects = {}

    def base(self, channel, pixel):
        return (1600 + 350 * channel + round(240 * math.sin(2 * math.pi * pixel / 233 + 0.9 * channel))
                + round(60 * math.sin(2 * math.pi * pixel / 37 + channel)))

    def plant(self, die, pixel, amplitude, channels=range(CHANNELS), width=1, falling=None, step=1):
        for k in range(width):
            u = die * PIXELS + pixel + k * step
            for channel in channels:
                value = amplitude(k) if callable(amplitude) else amplitude
                self.defects[(channel, falling, u)] = value

    def value(self, channel, u, falling):
        level = self.base(channel, u & (PIXELS - 1))
        level += self.defects.get((channel, None, u), 0)
        level += self.defects.get((channel, falling, u), 0)
        if self.noise:
            level += self.rng.choice((-self.noise, 0, 0, self.noise))
        return min(max(level, 0), 4095)

    def pol(self, u, falling):
        word = 0
        for channel in range(CHANNELS):
            word |= self.value(channel, u, falling) << (12 * channel)
        return word


class Builder:
    def __init__(self, config, scene, seed):
        self.config = config
        self.scene = scene
        self.rng = random.Random(seed)
        self.cycles = []
        self.loads = []
        self.last_bank_pair = [-4] * 4
        self.skid_replay_from = None

    def idle(self, count):
        self.cycles.extend([None] * count)

    def sample(self, u, theta, falling=None, lift=0):
        if u == 'offgrid':
            return 1000, (theta - self.config.ofs) % THETA_MOD, 0
        if falling is None:
            falling = theta < HALF_TURN
        radius, angle = locate(u, theta, self.config)
        pol = self.scene.pol(u, falling)
        if lift:
            pol = sum(min(((pol >> (12 * c)) & 0xFFF) + lift, 4095) << (12 * c) for c in range(CHANNELS))
        return radius, angle, pol

    def pair(self, first, second):
        self.cycles.append((self.sample(*first), self.sample(*second)))

    def same_bank_pair(self, first_u, second_u):
        return first_u != second_u and first_u % 4 == second_u % 4

    def line(self, u_start, pixels, falling, theta, hits=None, jitter=0.0, bank_pairs=0.0, settle=0,
             extra=None):
        sign = -1 if falling else 1
        theta_of = theta if callable(theta) else (lambda index: theta)
        targets = []
        for offset in range(pixels):
            for _ in range(hits(offset) if hits else 1):
                targets.append(offset)
        if len(targets) % 2:
            targets.append(targets[-1])

        for index in range(0, len(targets), 2):
            offsets = [targets[index], targets[index + 1]]
            if index >= 16:
                for k in range(2):
                    if self.rng.random() < jitter:
                        offsets[k] = max(offsets[k] + self.rng.choice((-2, -1, 1, 2)), 8)
                if self.rng.random() < bank_pairs:
                    offsets[1] = offsets[0] + 4
            us = [u_start + sign * offset for offset in offsets]
            if self.same_bank_pair(*us):
                bank = us[0] % 4
                cycle = len(self.cycles)
                if cycle - self.last_bank_pair[bank] <= 2:
                    us[1] = us[0]
                else:
                    self.last_bank_pair[bank] = cycle
            pairs = [[(us[k], theta_of(index + k)) for k in range(2)]]
            if extra and index // 2 in extra:
                pairs = extra[index // 2](pairs[0])
            for pair in pairs:
                self.pair(*pair)
            if index == 0 and settle:
                self.idle(settle)
        return u_start + sign * (pixels - 1)

    @property
    def settle(self):
        # covers the flush of the old window and the replay of the held samples
        return 2 * self.config.lag + 32

    def lines(self, die_first, pixel_first, pixels, count, theta, **options):
        for k in range(count):
            u_start = (die_first - k) * PIXELS + pixel_first
            self.line(u_start, pixels, True, theta, settle=self.settle, **options)


# file output

def config_writes(top, chans, deferred=False):
    flag = DEFERRED if deferred else 0
    origin = top.origin & ((1 << 21) - 1)
    writes = [
        (0, TOP_OFS_LO, top.ofs & 0xFFFF), (0, TOP_OFS_HI, top.ofs >> 16),
        (0, TOP_ORIGIN_LO, origin & 0xFFFF), (0, TOP_ORIGIN_HI, origin >> 16),
        (0, TOP_SCALE, top.scale), (0, TOP_LAG, top.lag), (0, COMMIT, 0),
    ]
    for channel, chan in enumerate(chans):
        hop = channel + 1
        writes += [(hop, CHAN_HIST_SHIFT, chan.hist_shift), (hop, CHAN_MIN_COUNT, chan.min_count),
                   (hop, CHAN_MARGIN, chan.margin), (hop, COMMIT, 0)]
    return [flag | (hop << 24) | (addr << 16) | data for hop, addr, data in writes]


def stim_word(entry):
    if entry is None:
        return 0
    (radius0, angle0, pol0), (radius1, angle1, pol1) = entry
    return ((1 << 176) | (pol1 << 128) | (radius1 << 108) | (angle1 << 88) | (pol0 << 40)
            | (radius0 << 20) | angle0)


def stim_entry(word):
    if not word >> 176 & 1:
        return None

    def field(low, width):
        return (word >> low) & ((1 << width) - 1)

    return ((field(20, 20), field(0, 20), field(40, 48)), (field(108, 20), field(88, 20), field(128, 48)))


def expect_word(flag, droppable=False):
    return ((int(droppable) << 28) | (flag.channel << 26) | (flag.direction << 25) | (flag.die << 17)
            | (flag.pixel << 6) | flag.excess)


def write_hex(path, words, digits):
    lines = [f"{len(words):0{digits}x}"] + [f"{word:0{digits}x}" for word in words]
    path.write_text("\n".join(lines) + "\n")


def read_hex(path):
    values = [int(line, 16) for line in path.read_text().split()]
    count = values[0]
    assert len(values) == count + 1, f"{path}: {count} entries announced, {len(values) - 1} found"
    return values[1:]


# cases

def sector_theta(sector, rng, spread=400):
    centre = sector * SECTOR + SECTOR // 2
    return lambda index: centre + rng.randrange(-spread, spread + 1)


def case_workload():
    top = TopConfig(ofs=0x0ABCD, origin=-1000000, scale=0x4000, lag=16)
    chans = [ChanConfig() for _ in range(CHANNELS)]
    scene = Scene(11)
    builder = Builder(top, scene, 12)
    u_start = 48 * PIXELS + 1000
    pixels = 12000
    planted = [(9500, 22, (0,), 1), (9820, 35, (1, 2), 3), (10150, -28, range(4), 1), (10470, 15, (3,), 5),
               (10800, 70, range(4), 2), (11130, 12, (2,), 1), (11460, -50, (0, 3), 4), (11790, 30, (1,), 1)]
    for offset, amplitude, channels, width in planted:
        u = u_start + offset
        scene.plant(u >> 11, u & 2047, amplitude, channels, width)
    builder.line(u_start, pixels, False, sector_theta(8, builder.rng), jitter=0.08, bank_pairs=0.04)
    return top, chans, builder, [8]


def case_multihit():
    top = TopConfig(ofs=0, origin=100000, scale=0x4000, lag=16)
    chans = [ChanConfig(hist_shift=3, min_count=0, margin=0x40) for _ in range(CHANNELS)]
    scene = Scene(21, noise=2)
    builder = Builder(top, scene, 22)
    theta = sector_theta(0, builder.rng)
    pattern = [1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 3, 2, 12, 1, 8, 9]

    def hits(offset):
        return pattern[(offset * 7 + offset // 16) % len(pattern)]

    die, start = 180, 1200
    builder.lines(die, start, 400, 3, theta, jitter=0.05)
    scene.plant(die - 3, start - 100, 45, (0, 1))
    scene.plant(die - 3, start - 200, 70, range(4), width=3)
    scene.plant(die - 4, start - 150, -60, (2, 3), width=2)
    scene.plant(die - 4, start - 260, 55, range(4))
    builder.lines(die - 3, start, 300, 2, theta, hits=hits)
    return top, chans, builder, [0]


# The multihit stream, then bursts of ninth hits with three drops a cycle. Merged pairs fill three pixels of the new
# line to 8 hits, p and q on one bank and r on another. Pairs on p and q put one sample a cycle into the skid buffer
# until it holds 7, and merged pairs on r then drop two samples a cycle while the skid buffer drains one, for 7
# cycles in each burst. The head stays still from the end of the walk on.
NINTH_BURST_CYCLES = 7


def case_multihit_ninth():
    top, chans, builder, sectors = case_multihit()
    theta = sector_theta(0, builder.rng)
    builder.skid_replay_from = len(builder.cycles)
    builder.idle(top.idle_cycles() + 2 * top.lag + 64)

    u_start = 175 * PIXELS + 1200
    builder.line(u_start, 24, True, theta, settle=builder.settle)
    builder.idle(2 * top.lag)

    def pairs(first, second, count):
        for index in range(count):
            builder.pair((first, theta(2 * index)), (second, theta(2 * index + 1)))

    p, q, r = u_start - 12, u_start - 16, u_start - 13
    for u in (p, q, r):
        pairs(u, u, 4)
    for _ in range(4):
        pairs(p, q, NINTH_BURST_CYCLES)
        pairs(r, r, NINTH_BURST_CYCLES)
    return top, chans, builder, sectors


def case_burst():
    top = TopConfig(ofs=0x2F00, origin=100000, scale=0x4000, lag=16)
    chans = [ChanConfig(hist_shift=3, min_count=0, margin=0x40) for _ in range(CHANNELS)]
    scene = Scene(31)
    builder = Builder(top, scene, 32)
    theta = sector_theta(0, builder.rng)
    die, start = 120, 1500
    scene.plant(die - 3, start - 120, lambda k: 40 + k, range(4), width=64, step=-1)
    scene.plant(die - 4, start - 280, lambda k: 40 + (11 * k) % 60, range(4), width=21, step=-2)
    scene.plant(die - 5, start - 60, lambda k: 90 - 3 * k, range(4), width=18, step=-2)
    scene.plant(die - 5, start - 200, lambda k: 45 + (7 * k) % 50, range(4), width=32, step=-2)
    builder.lines(die, start, 400, 6, theta)
    return top, chans, builder, [0]


def case_window():
    top = TopConfig(ofs=0x1234, origin=100000, scale=0x4000, lag=16)
    chans = [ChanConfig(hist_shift=3, min_count=0, margin=0x40) for _ in range(CHANNELS)]
    scene = Scene(41)
    builder = Builder(top, scene, 42)
    theta = sector_theta(0, builder.rng)
    die, start = 200, 1500

    def behind(pair):
        head_u = pair[0][0]
        return [[pair[0], (head_u + 300, pair[1][1])]]

    def offgrid(pair):
        return [[pair[0], ('offgrid', pair[1][1])]]

    # a late pair on bank 3 puts a sample for the sweep's quad in the skid buffer just as the next sample moves the
    # head on, so the sweep must hold until that sample is written; its lift makes the pixel flag only with it
    def late(pair):
        (first, theta0), (second, theta1) = pair
        assert first % 4 == 0
        lag_pixels = 4 * top.lag
        return [[(first, theta0), (first + lag_pixels - 4, theta1)],
                [(first + lag_pixels, theta0, None, 100), (second, theta1)]]

    # two repeat hits on bank 1 about 36 pixels behind the front, in consecutive cycles, so that one of them meets the
    # sweep's read of bank 1 and must wait for port A
    def repeat(pair):
        (first, theta0), (second, theta1) = pair
        late = first + 36 + (2 - first - 36) % 4
        return [[(first, theta0), (late, theta1)]]

    def repeat_next(pair):
        (first, theta0), (second, theta1) = pair
        late = first + 36 + (2 - first - 36) % 4 + 4
        return [[(first, theta0), (late, theta1)]]

    # pixel 1250 of die 198 is compared on lane 1 alone, against its own reference only, at a difference of 512 to
    # 1023, so its histogram bin depends on bit 9 of the difference
    lone = 1250

    def skip(*pixels):
        return lambda offset: 0 if start - offset in pixels else 1

    builder.line(die * PIXELS + start, 500, True, theta, hits=skip(lone - 1, lone + 1))
    builder.line((die - 1) * PIXELS + start, 500, True, theta, settle=builder.settle, extra={120: behind, 180: offgrid},
                 hits=skip(lone - 1, lone + 1))
    scene.plant(die - 2, start - 150, 40, (0, 2))
    scene.plant(die - 2, start - 330, 70, range(4), width=4)
    scene.plant(die - 2, lone, 38, range(4))
    scene.plant(die - 3, start - 200, 35, (1, 3), width=2)
    scene.plant(die - 3, start - 497, 55, range(4), width=3)
    builder.line((die - 2) * PIXELS + start, 500, True, theta, settle=builder.settle, hits=skip(lone + 1))
    builder.line((die - 3) * PIXELS + start, 500, True, theta, settle=builder.settle,
                 extra={150: repeat, 151: repeat_next, 232: late})
    return top, chans, builder, [0]


def case_sector_die():
    top = TopConfig(ofs=0x70000, origin=100000, scale=0x3800, lag=16)
    chans = [ChanConfig(hist_shift=3, min_count=0, margin=0x30) for _ in range(CHANNELS)]
    scene = Scene(51)
    builder = Builder(top, scene, 52)

    def theta(index):
        return SECTOR - 300 + 2 * index

    # the third line changes sector three times within the lag, so the position queue holds four entries when the
    # sweep reaches the line start; sector 1 has no threshold until transfer 1039, so only its sector 0 stretch flags
    def wobble(index):
        if index < 48:
            return SECTOR - 100 + 200 * ((index // 16) % 2)
        return SECTOR + 2 * index - 96

    die, start, pixels = 150, 300, 600
    longer, paused, pause = 644, 201, 768
    after_chans = [ChanConfig(hist_shift=2, min_count=0, margin=0x50) for _ in range(CHANNELS)]
    scene.plant(die - 2, 280, 45, range(4))
    scene.plant(die - 2, 260, 40, (0, 1))
    scene.plant(die - 2, 200, 35, (0, 3), width=2)
    scene.plant(die - 3, 240, 45, range(4))
    scene.plant(die - 4, 2000, 70, range(4), width=3)
    scene.plant(die - 4, 60, 40, (1, 2))
    scene.plant(die - 5, 0, 50, range(4))
    scene.plant(die - 6, 2047, 60, range(4))
    scene.plant(die - 5, 2040, -45, (0, 2), width=2)
    scene.plant(die - 5, 120, 38, (3,))
    for line in range(6):
        u_start = (die - line) * PIXELS + start
        if line != 2:
            builder.line(u_start, pixels, True, theta, settle=builder.settle)
            continue

        # the third line pauses for the partitions' commit and then goes on in its window. Its first part has an odd
        # length, so the last pair hits one pixel, the last of its quad, and the run-on leaves no pixel of that quad
        # for the samples after the pause, which would be behind. The line is longer, so that the flush at the next
        # restart ends with transfer 1023, the engine's last step of the sector 1 pass, and the line start that
        # applies the new settings follows it with only the idle cycles of a restart
        builder.line(u_start, paused, True, wobble, settle=builder.settle)
        builder.idle(pause)
        load = len(builder.cycles) - pause // 2
        builder.line(u_start - paused, longer - paused, True, lambda index: wobble(index + paused + 1))
    builder.loads.append((load, None, after_chans))
    return top, chans, builder, [0, 1], (top, after_chans)


def case_hist():
    top = TopConfig(ofs=0x0, origin=100000, scale=0x4000, lag=16)
    chans = [ChanConfig(hist_shift=4, min_count=0, margin=0x40) for _ in range(CHANNELS)]
    scene = Scene(61, noise=0)
    builder = Builder(top, scene, 62)
    theta = sector_theta(0, builder.rng)
    die, start = 90, 1700
    scene.plant(die - 3, start - 250, 200, range(4))
    builder.lines(die, start, 600, 4, theta)

    # a long line in sector 2 takes HDROP past 2048, so that its bit 11 is read
    builder.line(60 * PIXELS + 1000, 68000, True, sector_theta(2, builder.rng), settle=builder.settle)
    return top, chans, builder, [0, 2]


# sector 0 bin 0 passes 0x8000 in the long line, so the engine halves the whole sector in the pass after the one
# that saw it. The short line before it fills bin 0 of sector 1, which is never halved
def case_hist_age():
    top = TopConfig(ofs=0x0, origin=100000, scale=0x4000, lag=16)
    chans = [ChanConfig(hist_shift=4, min_count=0, margin=0x40) for _ in range(CHANNELS)]
    scene = Scene(131, noise=0)
    builder = Builder(top, scene, 132)
    builder.line(200 * PIXELS + 1500, 3000, True, sector_theta(1, builder.rng))
    builder.idle(400)
    scene.plant(155, 1000, 1, range(4), width=400)
    scene.plant(150, 600, 2, (0, 2), width=200)
    scene.plant(145, 300, 3, (1, 3), width=100)
    builder.line(160 * PIXELS + 2047, 100000, True, sector_theta(0, builder.rng))
    return top, chans, builder, [0, 1]


def case_turn():
    top = TopConfig(ofs=0x3C000, origin=-900000, scale=0x4000, lag=16)
    chans = [ChanConfig(hist_shift=2, min_count=0, margin=0x40) for _ in range(CHANNELS)]
    scene = Scene(71)
    builder = Builder(top, scene, 72)
    rng = builder.rng
    turn_u = 146 * PIXELS + 1792
    falling_pixels = 9100
    falling_start = turn_u + falling_pixels - 1

    # defects seen in one direction only, plus one seen in both
    scene.plant(147, 500, 70, (0, 1), falling=True)
    scene.plant(147, 300, 90, range(4), width=3, falling=True)
    scene.plant(146, 1900, -65, (2, 3), falling=True)
    scene.plant(147, 120, 120, range(4), width=2)
    scene.plant(146, 1950, 85, (1, 3), falling=False)
    scene.plant(147, 400, 60, range(4), width=3, falling=False)
    scene.plant(147, 900, -90, (0, 2), falling=False)

    def falling(index):
        return HALF_TURN - 2000 + rng.randrange(-200, 201)

    def rising(index):
        return HALF_TURN + 2000 + rng.randrange(-200, 201)

    builder.line(falling_start, falling_pixels, True, falling, jitter=0.05)
    builder.line(turn_u, 1400, False, rising, jitter=0.05, settle=builder.settle)
    return top, chans, builder, [7, 8]


def workload_like(seed, die, lines, defects, start=1400, pixels=400, hist_shift=3, margin=0x40):
    top = TopConfig(ofs=0x5A5A, origin=100000, scale=0x4000, lag=16)
    chans = [ChanConfig(hist_shift=hist_shift, min_count=0, margin=margin) for _ in range(CHANNELS)]
    scene = Scene(seed)
    builder = Builder(top, scene, seed + 1)
    theta = sector_theta(0, builder.rng)
    for line, offset, amplitude, channels, width, step in defects:
        scene.plant(die - line, start - offset, amplitude, channels, width, step=step)
    builder.lines(die, start, pixels, lines, theta, jitter=0.06, bank_pairs=0.04)
    return top, chans, builder


def case_rst_core():
    defects = [(3, 50, 80, range(4), 3, -1), (4, 200, 60, (0, 2), 1, 1), (5, 300, 95, (1, 3), 2, -1),
               (7, 120, 70, range(4), 1, 1), (8, 250, -85, (0, 1, 2), 4, -1), (9, 100, 65, (3,), 1, 1)]
    top, chans, builder = workload_like(81, 60, 11, defects)
    return top, chans, builder, [0]


def case_rst_ring():
    defects = [(3, 80, 75, range(4), 2, -1), (5, 150, 90, (0, 3), 1, 1), (6, 260, -70, (1, 2), 3, -1),
               (8, 40, 100, range(4), 1, 1), (9, 330, 60, (2,), 5, -1)]
    top, chans, builder = workload_like(91, 70, 11, defects)
    return top, chans, builder, [0]


def case_rst_up():
    defects = [(3, 100, 80, (0, 1), 1, 1), (4, 40, lambda k: 30 + 5 * k, range(4), 20, -8),
               (5, 30, lambda k: 40 + 4 * k, range(4), 16, -8), (7, 150, 50, range(4), 3, -1),
               (9, 200, 45, (2, 3), 2, -1)]
    top, chans, builder = workload_like(101, 80, 11, defects)
    return top, chans, builder, [0]


def case_backpressure():
    defects = []
    for line in range(3, 12):
        shift = 4 * (line % 2)
        defects.append((line, 30 + shift, lambda k, line=line: 25 + (7 * k + 13 * line) % 70, range(4), 20, -8))
        defects.append((line, 290 + 10 * (line % 3), 80, range(4), 6, -1))
    top, chans, builder = workload_like(111, 100, 12, defects)
    return top, chans, builder, [0]


def case_ring_traffic():
    top = TopConfig(ofs=0x5A5A, origin=100000, scale=0x4000, lag=16)
    chans = [ChanConfig(hist_shift=3, min_count=0, margin=0x40) for _ in range(CHANNELS)]
    scene = Scene(121)
    builder = Builder(top, scene, 122)
    theta = sector_theta(0, builder.rng)
    die, start = 110, 1400
    scene.plant(die - 3, start - 90, 80, range(4), width=2)
    scene.plant(die - 4, start - 210, -75, (0, 3))
    builder.lines(die, start, 400, 6, theta, jitter=0.06, bank_pairs=0.04)
    builder.idle(1200)
    gap = len(builder.cycles) - 900

    # the second stream picks up where the first ended, inside the window, so that only the configuration
    # load restarts it; the bench commits twice with no sample between
    after = TopConfig(ofs=0x5A5A, origin=99000, scale=0x4000, lag=16)
    after_chans = [ChanConfig(hist_shift=2, min_count=0, margin=0x90 + 0x10 * c) for c in range(CHANNELS)]
    builder.config = after
    theta2 = sector_theta(2, builder.rng)
    die2, start2 = die - 5, start - 400
    scene.plant(die2, start2 - 60, 70, range(4), width=2)
    scene.plant(die2 - 2, start2 - 70, 60, range(4), width=3)
    scene.plant(die2 - 3, start2 - 300, 85, (1, 2))
    scene.plant(die2 - 4, start2 - 150, -95, range(4), width=2)
    builder.lines(die2, start2, 800, 5, theta2)
    builder.loads.append((gap, after, after_chans))
    return top, chans, builder, [0, 2], (after, after_chans)


# The turn stream, then bursts of sector changes at the quad where the sweep waits, so that the position queue pops
# one entry every cycle while it fills. A rising line in sector 8 stops, the sweep settles lag quads behind the head,
# and seven cycles each put a sample of sector 9 and one of sector 8 into the sweep's quad. The queue then holds 7
# entries and the last push meets a pop. Released designs lose that push, and the quads that follow carry sector 9
# up to the end of the line.
def case_posq_pop_push():
    top, chans, builder, sectors = case_turn()
    scene = builder.scene
    rng = builder.rng
    builder.idle(top.idle_cycles() + 2 * top.lag + 64)

    def theta(sector):
        return sector * SECTOR + (100 if sector == 9 else SECTOR - 100) + rng.randrange(-20, 21)

    def burst(pair):
        builder.pair(*pair)
        builder.idle(40)
        quad = (max(u for u, _ in pair) >> 2) - top.lag
        pixels = [4 * quad + bank for bank in range(4)]
        for index in range(QUEUE_DEPTH - 1):
            builder.pair((pixels[(2 * index) % 4], theta(9)), (pixels[(2 * index + 1) % 4], theta(8)))
        builder.idle(2 * QUEUE_DEPTH)
        return []

    die, start = 196, 600
    scene.plant(die + 2, start + 300, 60, range(4))
    scene.plant(die + 3, start + 180, 45, (0, 2), width=2)
    scene.plant(die + 3, start + 330, 70, range(4))
    scene.plant(die + 4, start + 250, 50, (1, 3), width=3)
    builder.line(die * PIXELS + start, 400, False, lambda index: theta(8), settle=builder.settle)
    for line in range(1, 5):
        builder.line((die + line) * PIXELS + start, 400, False, lambda index: theta(8), settle=builder.settle,
                     extra={40: burst, 110: burst})
    return top, chans, builder, sectors + [9]


# A steady scan at one hit per pixel with uniform position jitter: sample n lies at floor(u0 + n + j), with j drawn
# from [-4, 4), both samples valid in every cycle of one rising line. Same-bank pairs and repeat hits waiting for the
# sweep's reads of port A fill the skid buffer, and an 8-entry buffer loses samples (SKID).
SKID_JITTER = 4
SKID_CYCLES = 60000


def case_skid_jitter():
    top = TopConfig(ofs=0, origin=-1000000, scale=0x4000, lag=16)
    chans = [ChanConfig() for _ in range(CHANNELS)]
    scene = Scene(131)
    builder = Builder(top, scene, 132)
    rng = builder.rng
    theta = sector_theta(9, rng)
    u_start = 140 * PIXELS + 100
    for cycle in range(SKID_CYCLES):
        us = [u_start + math.floor(2 * cycle + k + rng.uniform(-SKID_JITTER, SKID_JITTER)) for k in range(2)]
        builder.pair((us[0], theta(2 * cycle)), (us[1], theta(2 * cycle + 1)))
    return top, chans, builder, [9]


# Samples near x = -700,000 in sector 9, which land on the die grid only with the origin at -1,000,000. The ring
# reset bench commits that origin, then commits again and resets the ring while the load crosses to the core.
def case_ring_reset_load():
    top = TopConfig(ofs=0, origin=-1000000, scale=0x4000, lag=16)
    chans = [ChanConfig() for _ in range(CHANNELS)]
    scene = Scene(141)
    builder = Builder(top, scene, 142)
    builder.line(146 * PIXELS + 1000, 400, False, sector_theta(9, builder.rng))
    return top, chans, builder, [9]


CASES = {
    'workload': case_workload,
    'multihit': case_multihit,
    'multihit_ninth': case_multihit_ninth,
    'burst': case_burst,
    'window': case_window,
    'sector_die': case_sector_die,
    'hist': case_hist,
    'hist_age': case_hist_age,
    'rst_core': case_rst_core,
    'rst_ring': case_rst_ring,
    'rst_up': case_rst_up,
    'ring_traffic': case_ring_traffic,
    'backpressure': case_backpressure,
    'turn': case_turn,
    'posq_pop_push': case_posq_pop_push,
    'skid_jitter': case_skid_jitter,
    'ring_reset_load': case_ring_reset_load,
}

# cases whose queue fills: their expected results follow from the model's push rule, and those of release 1.6's
# rule are written with this suffix beside the current ones
QUEUE_FULL = {'posq_pop_push'}

# cases that put same-bank pairs closer than the pair rule allows, on purpose, to fill the skid buffer
SKID_FULL = {'skid_jitter'}

# cases with a burst of separate defects beyond the lossless limit
LOSSY = {'burst'}

TOP_COUNTERS = [0x10, 0x11, 0x12, 0x13, 0x14, 0x15, 0x16, 0x17, 0x18]
UPLINK_COUNTERS = [0x19, 0x1A, 0x1B, 0x1C, 0x1D]


def hist_addresses(model, sectors):
    # per sector the two busiest words and the highest bin in use, which the large differences reach
    chosen = []
    for channel in model.channels:
        picks = []
        for sector in sectors:
            words = [(channel.hist[address], address) for address in range(sector * 32, sector * 32 + 32)]
            used = [address for value, address in words if value]
            picks += [address for value, address in sorted(words, reverse=True)[:2] if value]
            if used and used[-1] not in picks:
                picks.append(used[-1])
        chosen.append(picks or [sectors[0] * 32])
    return chosen


def build(name):
    result = CASES[name]()
    top, chans, builder, sectors = result[:4]
    deferred = result[4] if len(result) > 4 else None
    model = Model(TopConfig(**vars(top)), [ChanConfig(**vars(chan)) for chan in chans])
    model.skid_replay_from = builder.skid_replay_from
    model.run(builder.cycles, builder.loads)

    registers = model.registers()
    counts = []
    for addr in TOP_COUNTERS:
        counts.append((0, addr, registers[(0, addr)]))
    if name != 'rst_up':
        for addr in UPLINK_COUNTERS:
            if name not in LOSSY or addr == 0x1D:
                counts.append((0, addr, 0))
    for channel, addresses in zip(model.channels, hist_addresses(model, sectors)):
        hop = channel.index + 1
        for addr in (0x10, 0x11, 0x12, 0x13):
            counts.append((hop, addr, registers[(hop, addr)]))
        for address in addresses:
            counts.append((hop, CHAN_HIST_ADDR, address))
            counts.append((hop, CHAN_HIST_WORD, channel.hist[address]))

    config = config_writes(top, chans)
    if deferred:
        # only the levels with a changed value are committed, so a partition change leaves the top's window alone
        writes = config_writes(*deferred, deferred=True)
        changed = [word for word in writes if word & ~DEFERRED not in config]
        levels = {(word >> 24) & 7 for word in changed}
        config += [word for word in writes
                   if word in changed or ((word >> 16) & 0xFF == COMMIT and (word >> 24) & 7 in levels)]
    return model, builder, config, counts


def flag_fifo(model, depth=16, service_delay=1):
    # one transfer per cycle is the densest the sweep can deliver flags
    flags = {}
    for channel in model.channels:
        for flag in channel.flags:
            flags.setdefault(flag.transfer, []).append(flag)
    fifos = [[] for _ in range(CHANNELS)]
    peak = [0] * CHANNELS
    dropped = []
    pointer = 0
    last = max(flags) + 200 if flags else 0
    for cycle in range(last):
        for k in range(CHANNELS):
            channel = (pointer + k) % CHANNELS
            if fifos[channel] and fifos[channel][0][0] <= cycle - service_delay:
                fifos[channel].pop(0)
                pointer = channel + 1
                break
        for flag in flags.get(cycle, ()):
            fifo = fifos[flag.channel]
            step = -1 if flag.direction else 1
            tail = fifo[-1] if fifo else None
            if tail and tail[1] == (flag.direction, flag.die) and tail[2] + step == flag.pixel and tail[3] < 16:
                tail[2] = flag.pixel
                tail[3] += 1
            elif len(fifo) < depth:
                fifo.append([cycle, (flag.direction, flag.die), flag.pixel, 1])
            else:
                dropped.append(flag)
            peak[flag.channel] = max(peak[flag.channel], len(fifo))
    return peak, dropped


def droppable(model):
    # from the first flag that the fastest merge drops to the end of its burst, the split between kept and dropped
    # flags depends on the merge's round robin and the sweep's pace
    _, dropped = flag_fifo(model)
    if not dropped:
        return set()
    transfers = {flag.transfer for flag in model.flags()}
    last = min(flag.transfer for flag in dropped)
    while last + 1 in transfers:
        last += 1
    first = min(flag.transfer for flag in dropped)
    return {flag.key for flag in model.flags() if first <= flag.transfer <= last}


def sector_zero_settled(name, builder, counts):
    # the testbench reads these words in snapshots during the stream after the gap
    gap = builder.loads[0][0]
    top, chans = CASES[name]()[:2]
    before = Model(TopConfig(**vars(top)), [ChanConfig(**vars(chan)) for chan in chans])
    before.run(builder.cycles[:gap])
    words = {}
    for (hop, addr, value), following in zip(counts, counts[1:]):
        if hop and addr == CHAN_HIST_ADDR and value >> 5 == 0 and following[1] == CHAN_HIST_WORD:
            if before.channels[hop - 1].hist[value] != following[2]:
                return False
            words.setdefault(hop, set()).add(following[2])
    return all(len(words.get(hop, ())) >= 2 for hop in range(1, CHANNELS + 1))


def pass_end_line_start(model, builder):
    # a partition-only load applies at the next line start, which must come straight out of a flush that ended with
    # the engine's last step of a sector pass
    load = builder.loads[0][0]
    for index, (_, cycle, line_start, _) in enumerate(model.quads):
        if line_start and cycle >= load:
            flushed = index > 0 and model.quads[index - 1][1] == cycle
            return flushed and (2 * index) % 512 == 0
    return False


def hist_words(counts):
    for (hop, addr, value), following in zip(counts, counts[1:]):
        if hop and addr == CHAN_HIST_ADDR and following[1] == CHAN_HIST_WORD:
            yield hop, value, following[2]


def sector_zero_aged(model, counts):
    # every word compared must show whether its sector was halved: sector 0 below its update count, others equal
    words = list(hist_words(counts))
    for hop, address, value in words:
        unaged = min(model.channels[hop - 1].updates[address], 0xFFFF)
        if (value != unaged) != (address >> 5 == 0):
            return False
    return any(address >> 5 == 0 for _, address, _ in words) and any(address >> 5 for _, address, _ in words)


def unaged_counts(model, counts):
    # the words that a histogram without ageing would hold, for a run that must fail
    unaged = []
    for (hop, addr, value), previous in zip(counts, [(0, 0, 0)] + counts):
        if hop and addr == CHAN_HIST_WORD and previous[1] == CHAN_HIST_ADDR:
            value = min(model.channels[hop - 1].updates[previous[2]], 0xFFFF)
        unaged.append((hop, addr, value))
    return unaged


@dataclass
class Arbitration:
    drops: list
    peak: int
    lost: int
    unsettled: int

    def runs(self, least=3):
        longest = length = 0
        for count in self.drops:
            length = length + 1 if count >= least else 0
            longest = max(longest, length)
        return longest

    def figures(self):
        return (f"ninth drops {sum(self.drops)} longest run {self.runs()} cycles with three or more "
                f"{sum(1 for count in self.drops if count >= 3)} most {max(self.drops, default=0)} "
                f"skid peak {self.peak}")


def replay_banks(builder, config, first):
    # One access a bank per cycle, to the bank's oldest skid entry, then sample 0 or the merged pair, then sample 1.
    # New entries take the places free at the start of the cycle and at most one place of an entry served in it. The
    # sweep's reads of port A are left out, so every cycle in which the skid buffer is in use must come at least
    # 2 x lag cycles after the head last moved.
    skid = []
    hits = {}
    drops = []
    peak = lost = unsettled = 0
    head = None
    moved = first
    for cycle in range(first, len(builder.cycles)):
        entry = builder.cycles[cycle]
        located = [rot_lane(radius, angle, config) for radius, angle, _ in entry] if entry else []
        samples = [place.pos for place in located if place is not None]
        for pos in samples:
            if head is None or pos_ahead(pos, head):
                head, moved = pos, cycle

        busy = {pos % BANKS for pos in skid}
        served = [next(index for index, pos in enumerate(skid) if pos % BANKS == bank) for bank in sorted(busy)]
        issued = [skid[index] for index in served]
        pushed = []
        merged = len(samples) == 2 and samples[0] == samples[1]
        for index, pos in enumerate(samples):
            bank = pos % BANKS
            if bank in busy:
                pushed.append(pos)
            elif index == 1 and bank == samples[0] % BANKS and not merged:
                pushed.append(pos)
            else:
                issued.append(pos)

        count = 0
        for pos in issued:
            if hits.get(pos, 0) == 8:
                count += 1
            else:
                hits[pos] = hits.get(pos, 0) + 1
        drops.append(count)

        space = SKID_DEPTH - len(skid) + min(len(served), 1)
        skid = [pos for index, pos in enumerate(skid) if index not in served]
        kept = pushed[:space]
        lost += len(pushed) - len(kept)
        skid += kept
        peak = max(peak, len(skid))
        if (skid or pushed) and cycle - moved < 2 * config.lag:
            unsettled += 1
    return Arbitration(drops, peak, lost, unsettled)


def arbitration_holds(name, model, builder):
    first = builder.skid_replay_from
    arbitration = replay_banks(builder, model.config, first)
    before = Model(TopConfig(**vars(model.config)), [ChanConfig(**vars(c.config)) for c in model.channels])
    before.run(builder.cycles[:first])
    expected = model.counters['ninth'] - before.counters['ninth']
    print(f"{name}: from cycle {first} {arbitration.figures()}")
    if arbitration.lost or arbitration.unsettled or sum(arbitration.drops) != expected:
        print(f"{name}: the skid buffer loses {arbitration.lost} samples, {arbitration.unsettled} cycles use it "
              f"while the sweep may read, {sum(arbitration.drops)} drops replayed for {expected} in the model")
        return False
    return True


def summary(name, model, builder):
    flags = model.flags()
    valid = sum(1 for entry in builder.cycles if entry is not None)
    per_channel = [len(channel.flags) for channel in model.channels]
    checks = model.checks
    return (f"{name:13s} cycles {len(builder.cycles):5d} valid {valid:5d} flags {len(flags):4d} {per_channel} "
            f"transfers {model.channels[0].transfers:5d} restarts {model.counters['restart']:2d} "
            f"ninth {model.counters['ninth']:3d} behind {model.counters['behind']} "
            f"offgrid {model.counters['offgrid']} hdrop {[c.hdrop for c in model.channels]} "
            f"queue {checks.queue_depth} clean {checks.clean()}")


def write_case(directory, model, builder, config, counts, suffix=''):
    directory.mkdir(parents=True, exist_ok=True)
    write_hex(directory / 'stim.hex', [stim_word(entry) for entry in builder.cycles], 45)
    write_hex(directory / 'config.hex', config, 8)
    flags = sorted(model.flags(), key=lambda flag: (flag.channel, flag.transfer, flag.pixel))
    lossy = droppable(model)
    write_hex(directory / f'expect{suffix}.hex', [expect_word(flag, flag.key in lossy) for flag in flags], 8)
    write_hex(directory / f'counts{suffix}.hex',
              [(hop << 24) | (addr << 16) | value for hop, addr, value in counts], 8)


def queue_rule_holds(name, model):
    # the case must lose pushes under release 1.6's rule and none when a pop frees its place in the same cycle
    lost = model.counters['posq']
    print(f"{name}: queue peak {model.checks.queue_depth}, {lost} pushes lost")
    if ddc_model.POP_FREES_PLACE and lost:
        print(f"{name}: {lost} pushes lost although a pop frees its place in the same cycle")
        return False
    if not ddc_model.POP_FREES_PLACE and not lost:
        print(f"{name}: no push lost under the released rule")
        return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=str(Path(__file__).resolve().parent.parent / 'tests' / 'cases'))
    parser.add_argument('--unaged', action='store_true', help='expect histogram words without ageing')
    parser.add_argument('names', nargs='*')
    args = parser.parse_args()
    failed = False
    for name in args.names or CASES:
        model, builder, config, counts = build(name)
        print(summary(name, model, builder))
        keys = [flag.key for flag in model.flags()]
        if len(keys) != len(set(keys)):
            print(f"{name}: a pixel is flagged twice")
            failed = True
        peak, dropped = flag_fifo(model)
        if dropped and name not in LOSSY:
            print(f"{name}: {len(dropped)} flags overflow a flag FIFO at the fastest merge, peak {peak}")
            failed = True
        if name in LOSSY:
            print(f"{name}: {len(dropped)} flags dropped at the fastest merge, {len(droppable(model))} may drop")
            if not dropped:
                failed = True
        if name == 'ring_traffic' and not sector_zero_settled(name, builder, counts):
            print(f"{name}: the sector 0 histogram words change after the gap or are fewer than two per channel")
            failed = True
        if builder.loads and builder.loads[0][1] is None and not pass_end_line_start(model, builder):
            print(f"{name}: the partition load does not apply right after the last engine step of a pass")
            failed = True
        if name == 'hist_age' and not sector_zero_aged(model, counts):
            print(f"{name}: the histogram words compared do not show the ageing of sector 0 alone")
            failed = True
        if args.unaged:
            counts = unaged_counts(model, counts)
        if builder.skid_replay_from is not None and not arbitration_holds(name, model, builder):
            failed = True
        checks = model.checks
        suffix = ''
        if name in QUEUE_FULL:
            checks = replace(checks, queue_depth=0)
            if not ddc_model.POP_FREES_PLACE:
                suffix = '_base'
            if not queue_rule_holds(name, model):
                failed = True
        if name in SKID_FULL:
            print(f"{name}: {checks.skid_violations} same-bank pairs closer than the pair rule")
            checks = replace(checks, skid_violations=0)
        if not checks.clean():
            print(f"{name}: stream breaks a generator rule: {checks}")
            failed = True
        write_case(Path(args.out) / name, model, builder, config, counts, suffix)
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
