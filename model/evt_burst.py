#!/usr/bin/env python3
"""Cycle-level model of the flag FIFOs, the round-robin merge and the event buffer against defect bursts, as the
specification's event buffer sizing describes them: the longest burst that is carried without a lost flag."""
import argparse
import collections
import sys

CHANNELS = 4
RUN_LENGTH = 16

# a word is taken on the eighth up_clk edge after its write at the earliest, behind write_gray's two synchronizer
# flops, write_count_sync, the SRAM read, data_q, the prefetch entry and evt_data
WORD_UPLINK_EDGES = 8

# a take reaches wr_full on the fourth clk edge after it, through read_gray's two synchronizer flops and
# read_count_sync, and the merge writes on the fifth
FREE_CORE_EDGES = 4


def simulate(core_mhz, up_mhz, burst_channels, cycles, pattern, flag_depth, buffer_words, drain_cycles=200000):
    """Return (lost flags, largest event buffer fill, largest flag FIFO fill) for one burst."""
    fifos = [[] for _ in range(CHANNELS)]
    core_khz = round(core_mhz * 1000)
    up_khz = round(up_mhz * 1000)
    held = collections.deque()
    written = 0
    taken = 0
    taken_by_cycle = []
    up_edges = 0
    pointer = 0
    lost = 0
    peak_words = 0
    peak_entries = 0
    for cycle in range(cycles + drain_cycles):
        # flags of this cycle's transfer
        if cycle < cycles:
            for channel in range(burst_channels):
                fifo = fifos[channel]
                if pattern == "separate":
                    if len(fifo) < flag_depth:
                        fifo.append([1, False])
                    else:
                        lost += 1
                else:
                    for _ in range(2):
                        if fifo and not fifo[-1][1] and fifo[-1][0] < RUN_LENGTH:
                            fifo[-1][0] += 1
                            if fifo[-1][0] == RUN_LENGTH:
                                fifo[-1][1] = True
                        elif len(fifo) < flag_depth:
                            fifo.append([1, False])
                        else:
                            lost += 1
        peak_entries = max(peak_entries, max(len(f) for f in fifos))

        # merge: one entry per core cycle, round robin, while the writer sees room
        seen_cycle = cycle - FREE_CORE_EDGES - 1
        seen_taken = taken_by_cycle[seen_cycle] if seen_cycle >= 0 else 0
        if written - seen_taken < buffer_words:
            for step in range(CHANNELS):
                channel = (pointer + step) % CHANNELS
                if fifos[channel]:
                    fifos[channel].pop(0)
                    held.append(up_edges + WORD_UPLINK_EDGES)
                    written += 1
                    pointer = (channel + 1) % CHANNELS
                    break
        peak_words = max(peak_words, written - taken)

        # uplink: the up_clk edges before the next core edge, one word each once it has reached the port
        last_edge = (cycle + 1) * up_khz // core_khz
        while up_edges < last_edge:
            up_edges += 1
            if held and held[0] <= up_edges:
                held.popleft()
                taken += 1
        taken_by_cycle.append(taken)
        if cycle >= cycles and not held and not any(fifos):
            break
    return lost, peak_words, peak_entries


def longest(core_mhz, up_mhz, channels, pattern, flag_depth, buffer_words, limit):
    """Longest lossless burst in core cycles, by bisection; limit if none up to it loses a flag."""
    if simulate(core_mhz, up_mhz, channels, limit, pattern, flag_depth, buffer_words)[0] == 0:
        return limit
    low, high = 0, limit
    while high - low > 1:
        middle = (low + high) // 2
        if simulate(core_mhz, up_mhz, channels, middle, pattern, flag_depth, buffer_words)[0] == 0:
            low = middle
        else:
            high = middle
    return low


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--core-mhz", type=float, nargs="+", default=[118.06, 130.04])
    parser.add_argument("--up-mhz", type=float, default=100.0)
    parser.add_argument("--flag-depth", type=int, default=16)
    parser.add_argument("--buffer-words", type=int, default=512)
    parser.add_argument("--run-cycles", type=int, default=400000)
    args = parser.parse_args()

    for core_mhz in args.core_mhz:
        fill = 1.0 - args.up_mhz / core_mhz
        print(f"core {core_mhz:.2f} MHz, uplink {args.up_mhz:.0f} MHz: the event buffer gains {fill:.3f} words a "
              f"core cycle at full merge rate, {args.buffer_words / fill:.0f} cycles "
              f"({args.buffer_words / fill / core_mhz:.1f} us) to fill {args.buffer_words} words")
        for channels in range(CHANNELS, 0, -1):
            cycles = longest(core_mhz, args.up_mhz, channels, "separate", args.flag_depth, args.buffer_words, 20000)
            print(f"  separate defects in {channels} channels: longest lossless burst {cycles} core cycles "
                  f"({cycles / core_mhz:.2f} us, {cycles * channels} defects)")
        lost, words, entries = simulate(core_mhz, args.up_mhz, CHANNELS, args.run_cycles, "runs", args.flag_depth,
                                        args.buffer_words)
        print(f"  runs in all 4 channels for {args.run_cycles} cycles: {lost} flags lost, event buffer up to "
              f"{words} words, flag FIFOs up to {entries} entries")
    return 0


if __name__ == "__main__":
    sys.exit(main())
