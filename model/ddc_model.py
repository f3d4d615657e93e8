import math
from collections import deque
from dataclasses import dataclass

POS_BITS = 19
POS_MOD = 1 << POS_BITS
QUAD_MOD = 1 << (POS_BITS - 2)
THETA_MOD = 1 << 20
WINDOW = 1024
NO_REF = 0xFFFF
PIXELS = 2048
CHANNELS = 4
IDLE_BASE = 64
ENGINE_PERIOD = 16
HIST_WORDS = 512
QUEUE_DEPTH = 8
# a pop frees its place in the position queue for a push in the same cycle
POP_FREES_PLACE = True

ATAN_STEPS = [round(math.atan(2.0 ** -i) / (2 * math.pi) * (1 << 24)) for i in range(18)]


@dataclass
class TopConfig:
    ofs: int = 0
    origin: int = 0
    scale: int = 0x4000
    lag: int = 16

    def idle_cycles(self):
        return IDLE_BASE + 2 * self.lag


@dataclass
class ChanConfig:
    hist_shift: int = 4
    min_count: int = 16
    margin: int = 0x40


@dataclass
class Located:
    pos: int
    sector: int
    u: int
    theta: int

    @property
    def falling(self):
        return self.theta >> 19 == 0

    @property
    def die(self):
        return self.u >> 11

    @property
    def pixel(self):
        return self.u & (PIXELS - 1)


# rotation

def cordic_x(radius, theta):
    rk = (radius * 39797) >> 14
    x, y = [(rk, 0), (0, rk), (-rk, 0), (0, -rk)][theta >> 18]
    z = (theta & 0x3FFFF) << 4
    for i, step in enumerate(ATAN_STEPS):
        dx = y >> i
        dy = x >> i
        if z >= 0:
            x, y, z = x - dx, y + dy, z - step
        else:
            x, y, z = x + dx, y - dy, z + step
    assert -(1 << 24) <= x < (1 << 24) and -(1 << 24) <= y < (1 << 24)
    return x


def wafer_x(radius, angle, config):
    theta = (angle + config.ofs) % THETA_MOD
    return cordic_x(radius, theta) >> 2, theta


def rot_lane(radius, angle, config):
    xw, theta = wafer_x(radius, angle, config)
    distance = xw - config.origin
    if distance < 0:
        return None
    u = (distance * config.scale) >> 14
    if u >= POS_MOD:
        return None
    falling = theta >> 19 == 0
    pos = POS_MOD - 1 - u if falling else u
    return Located(pos, theta >> 16, u, theta)


def channel_value(pol, channel):
    return (pol >> (12 * channel)) & 0xFFF


def mean_of(total, count):
    return (total * 16) // count


# modular compares

def quad_le(a, b):
    return (b - a) % QUAD_MOD < QUAD_MOD // 2


def quad_lt(a, b):
    return a != b and quad_le(a, b)


def pos_ahead(a, b):
    return 0 < (a - b) % POS_MOD < POS_MOD // 2


@dataclass
class Flag:
    channel: int
    direction: int
    die: int
    pixel: int
    excess: int
    transfer: int
    cycle: int
    sector: int

    @property
    def key(self):
        return (self.channel, self.direction, self.die, self.pixel)


@dataclass
class Lane:
    die: int
    pixel: int
    count: int
    sums: list


class Channel:
    def __init__(self, index, config):
        self.index = index
        self.config = config
        self.pending_config = None
        self.ref = [NO_REF] * PIXELS
        self.hist = [0] * HIST_WORDS
        self.thr = [0xFFFF] * 16
        self.publish = deque()
        self.largest = [None] * 16
        self.big = [False] * 16
        self.age = [False] * 16
        self.transfers = 0
        self.flag_count = 0
        self.hdrop = 0
        self.updates = [0] * HIST_WORDS
        self.flags = []
        self.previous_old = {}

    def load(self, config):
        self.pending_config = config

    def engine_step(self, n):
        config = self.config
        word = (n // ENGINE_PERIOD) % HIST_WORDS
        sector = (word >> 5) & 15
        bin_index = word & 31
        value = self.hist[word]
        if self.age[sector]:
            self.hist[word] = value >> 1
        if value >= config.min_count:
            self.largest[sector] = bin_index
        if value >= 0x8000:
            self.big[sector] = True
        if bin_index == 31:
            best = self.largest[sector]
            if best is None:
                threshold = 0xFFFF
            else:
                threshold = min(((best + 1) << config.hist_shift) + config.margin, 0xFFFF)
            self.publish.append((n + ENGINE_PERIOD, sector, threshold))
            self.age[sector] = self.big[sector]
            self.largest[sector] = None
            self.big[sector] = False

    def reference(self, neighbour, old):
        if neighbour in old:
            return old[neighbour]
        if neighbour in self.previous_old:
            return self.previous_old[neighbour]
        return self.ref[neighbour]

    def quad(self, line_start, direction, sector, lanes, cycle):
        if line_start:
            self.previous_old = {}
            if self.pending_config is not None:
                self.config = self.pending_config
                self.pending_config = None
        old = {lane.pixel: self.ref[lane.pixel] for lane in lanes}
        means = {}
        for index in range(2):
            n = self.transfers
            while self.publish and self.publish[0][0] <= n:
                _, published_sector, value = self.publish.popleft()
                self.thr[published_sector] = value
            update = None
            for lane_index in range(2):
                lane = lanes[2 * index + lane_index]
                if lane.count == 0:
                    continue
                mean = mean_of(lane.sums[self.index], lane.count)
                means[lane.pixel] = mean
                first = line_start and index == 0 and lane_index == 0
                predecessor = lane.pixel + 1 if direction else lane.pixel - 1
                refs = []
                for neighbour in (lane.pixel - 1, lane.pixel, lane.pixel + 1):
                    if neighbour < 0 or neighbour >= PIXELS:
                        continue
                    if first and neighbour == predecessor:
                        continue
                    value = self.reference(neighbour, old)
                    if value != NO_REF:
                        refs.append(value)
                if not refs:
                    continue
                difference = min(abs(mean - value) for value in refs)
                if update is None:
                    update = difference
                threshold = self.thr[sector]
                if difference > threshold:
                    excess = min((difference - threshold) >> 4, 63)
                    self.flags.append(Flag(self.index, direction, lane.die, lane.pixel, excess, n, cycle, sector))
                    self.flag_count += 1
            if n % ENGINE_PERIOD == ENGINE_PERIOD - 1:
                if update is not None:
                    self.hdrop += 1
                self.engine_step(n)
            elif update is not None:
                address = (sector << 5) | min(update >> self.config.hist_shift, 31)
                self.hist[address] = min(self.hist[address] + 1, 0xFFFF)
                self.updates[address] += 1
            self.transfers += 1
        for pixel, mean in means.items():
            self.ref[pixel] = mean
        self.previous_old = old


@dataclass
class Checks:
    alias_hits: int = 0
    skid_violations: int = 0
    idle_ambiguous: int = 0
    window_margin: int = 0
    restart_alias: int = 0
    held_samples: int = 0
    queue_depth: int = 0

    def clean(self):
        return not (self.alias_hits or self.skid_violations or
                    self.idle_ambiguous or self.window_margin or self.restart_alias or self.held_samples or
                    self.queue_depth > 6)


class Model:
    def __init__(self, top_config=None, chan_configs=None):
        self.config = top_config or TopConfig()
        chan_configs = chan_configs or [ChanConfig() for _ in range(CHANNELS)]
        self.channels = [Channel(c, chan_configs[c]) for c in range(CHANNELS)]
        self.checks = Checks()
        self.cycle = 0
        self.active = False
        self.sp = 0
        self.head = 0
        self.line_start = False
        self.bins = {}
        self.addresses = {}
        self.queue = deque()
        self.queue_start = 0
        self.queue_popped = 0
        self.queue_pushed = 0
        self.last_pushed = None
        self.sector = 0
        self.falling = False
        self.hold_until = -1
        self.last_accept = None
        self.ran_on = False
        self.epoch_changed = False
        self.quads = []
        self.counters = dict(accepted=0, ninth=0, skid=0, behind=0, offgrid=0, notready=0, restart=0, posq=0)
        self.last_skid = [-2] * 4
        self.skid_replay_from = None

    # configuration loads

    def load_top(self, config):
        self.config = config
        self.epoch_changed = True

    def load_channels(self, configs):
        for channel, config in zip(self.channels, configs):
            channel.load(config)

    # sweep

    def emit(self, quad):
        while self.queue and quad_le(self.queue[0][0], quad):
            self.sector = self.queue.popleft()[1]
        direction = 1 if self.falling else 0
        lanes = []
        for k in range(4):
            pos = (4 * quad + k) % POS_MOD
            entry = self.bins.pop(pos, None)
            if entry is not None:
                del self.addresses[pos % WINDOW]
            u = POS_MOD - 1 - pos if direction else pos
            count, sums = (entry[0], entry[1]) if entry else (0, [0] * CHANNELS)
            lanes.append(Lane(u >> 11, u & (PIXELS - 1), count, sums))
        for channel in self.channels:
            channel.quad(self.line_start, direction, self.sector, lanes, self.cycle)
        self.quads.append((quad, self.cycle, self.line_start, direction))
        self.line_start = False
        self.sp = (quad + 1) % QUAD_MOD

    def advance(self):
        target = ((self.head >> 2) - self.config.lag) % QUAD_MOD
        while quad_lt(self.sp, target):
            self.emit(self.sp)

    def run_on(self):
        head_quad = self.head >> 2
        while quad_le(self.sp, head_quad):
            self.emit(self.sp)
        self.ran_on = True

    def restart(self, located):
        self.counters['restart'] += 1
        if self.active and not self.ran_on:
            delta = (located.pos - self.head) % WINDOW
            lag_pixels = 4 * self.config.lag
            if not (lag_pixels + 32 <= delta <= WINDOW - lag_pixels - 160):
                self.checks.restart_alias += 1
        if self.active:
            flushed = len(self.quads)
            self.run_on()
            flushed = len(self.quads) - flushed
            if flushed:
                self.hold_until = self.cycle + 2 * flushed + 16
        self.active = True
        self.falling = located.falling
        self.sector = located.sector
        self.queue.clear()
        self.queue_start = self.queue_popped = self.queue_pushed = 0
        self.ran_on = False
        self.sp = ((located.pos >> 2) - self.config.lag) % QUAD_MOD
        self.head = located.pos
        self.line_start = True
        self.last_pushed = None
        self.epoch_changed = False

    def accept(self, located, pol):
        self.counters['accepted'] += 1
        entry = self.bins.get(located.pos)
        if entry is None:
            address = located.pos % WINDOW
            if address in self.addresses:
                self.checks.alias_hits += 1
            self.addresses[address] = located.pos
            entry = self.bins[located.pos] = [0, [0] * CHANNELS]
        if entry[0] == 8:
            self.counters['ninth'] += 1
        else:
            entry[0] += 1
            for c in range(CHANNELS):
                entry[1][c] += channel_value(pol, c)
        if self.last_pushed is None or located.sector != self.last_pushed:
            # the push sees the count after the cycle's pop
            if self.queue_start - self.queue_popped + self.queue_pushed < QUEUE_DEPTH:
                self.queue.append((located.pos >> 2, located.sector))
                self.queue_pushed += 1
            else:
                self.counters['posq'] += 1
            self.last_pushed = located.sector
            self.checks.queue_depth = max(self.checks.queue_depth, len(self.queue))
        if pos_ahead(located.pos, self.head):
            self.head = located.pos
        self.last_accept = self.cycle
        self.ran_on = False
        self.advance()

    def sample(self, radius, angle, pol):
        located = rot_lane(radius, angle, self.config)
        if located is None:
            self.counters['offgrid'] += 1
            return None
        if not self.active or self.epoch_changed or located.falling != self.falling:
            self.restart(located)
            self.accept(located, pol)
            return 'restart'
        distance = (located.pos - 4 * self.sp) % POS_MOD
        if distance < WINDOW:
            if distance > WINDOW - 4 * self.config.lag - 96:
                self.checks.window_margin += 1
            self.accept(located, pol)
            return 'inside'
        if distance < POS_MOD // 2:
            if distance < WINDOW + 64:
                self.checks.window_margin += 1
            self.restart(located)
            self.accept(located, pol)
            return 'beyond'
        if POS_MOD - distance < 4 * self.config.lag + 96:
            self.checks.window_margin += 1
        self.counters['behind'] += 1
        return 'behind'

    def step(self, valid, samples):
        # One entry a cycle leaves the queue once the sweep stands at its quad, and emit takes the rest. The model's
        # sweep runs ahead of the design's, so the count it sees for a push is exact only where the sweep waits.
        self.queue_start = len(self.queue)
        self.queue_popped = self.queue_pushed = 0
        if self.queue and quad_le(self.queue[0][0], self.sp):
            self.sector = self.queue.popleft()[1]
            self.queue_popped = 1
        idle = self.config.idle_cycles()
        gap = None
        if self.active and not self.ran_on and self.last_accept is not None:
            gap = self.cycle - self.last_accept
            if gap >= idle:
                self.run_on()
        if valid:
            # samples that arrive while a flush holds the restarting sample are dropped
            if self.last_accept is not None and self.last_accept < self.cycle <= self.hold_until:
                self.checks.held_samples += 1
            # a gap near the idle limit leaves the run-on racing the next sample
            if gap is not None and idle - 16 <= gap < idle + 2 * self.config.lag + 64:
                self.checks.idle_ambiguous += 1
            results = []
            for radius, angle, pol in samples:
                results.append(self.sample(radius, angle, pol))
            self.check_skid(samples, results)
        self.cycle += 1

    def check_skid(self, samples, results):
        if None in results or 'behind' in results:
            return
        # from this cycle on the generator replays the banks' arbitration in place of the pair rule
        if self.skid_replay_from is not None and self.cycle >= self.skid_replay_from:
            return
        located = [rot_lane(radius, angle, self.config) for radius, angle, _ in samples]
        first, second = located
        if first.pos != second.pos and first.pos % 4 == second.pos % 4:
            bank = first.pos % 4
            if self.cycle - self.last_skid[bank] <= 1:
                self.checks.skid_violations += 1
            self.last_skid[bank] = self.cycle

    def finish(self):
        if self.active and not self.ran_on:
            self.run_on()

    def run(self, cycles, loads=()):
        loads = sorted(loads, key=lambda load: load[0])
        for index, entry in enumerate(cycles):
            while loads and loads[0][0] == index:
                _, top, chans = loads.pop(0)
                if top is not None:
                    self.load_top(top)
                if chans is not None:
                    self.load_channels(chans)
            if entry is None:
                self.step(False, ())
            else:
                self.step(True, entry)
        self.finish()
        return self

    # results

    def flags(self):
        return [flag for channel in self.channels for flag in channel.flags]

    def registers(self):
        top = self.counters
        values = {
            (0, 0x10): top['accepted'] & 0xFFFF,
            (0, 0x11): (top['accepted'] >> 16) & 0xFFFF,
            (0, 0x12): min(top['ninth'], 0xFFFF),
            (0, 0x13): min(top['skid'], 0xFFFF),
            (0, 0x14): min(top['behind'], 0xFFFF),
            (0, 0x15): min(top['offgrid'], 0xFFFF),
            (0, 0x16): min(top['notready'], 0xFFFF),
            (0, 0x17): min(top['restart'], 0xFFFF),
            (0, 0x18): min(top['posq'], 0xFFFF),
        }
        for channel in self.channels:
            hop = channel.index + 1
            values[(hop, 0x10)] = channel.transfers & 0xFFFF
            values[(hop, 0x11)] = (channel.transfers >> 16) & 0xFFFF
            values[(hop, 0x12)] = min(channel.flag_count, 0xFFFF)
            values[(hop, 0x13)] = min(channel.hdrop, 0xFFFF)
        return values
