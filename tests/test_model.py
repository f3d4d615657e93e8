import math
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / 'model'))

import gen_cases
from ddc_model import (ATAN_STEPS, NO_REF, ChanConfig, Channel, Lane, Model, TopConfig, cordic_x, mean_of,
                       rot_lane)


# rotation

def wrong_cordic_x(radius, theta):
    rk = (radius * 39797) >> 14
    x, y = [(rk, 0), (0, rk), (-rk, 0), (0, -rk)][theta >> 18]
    z = (theta & 0x3FFFF) << 6
    for i, step in enumerate(ATAN_STEPS):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
    return x


def worst_cosine_error(rotate, count=3000):
    rng = random.Random(3)
    worst = 0.0
    for _ in range(count):
        radius = rng.randrange(1 << 20)
        theta = rng.randrange(1 << 20)
        exact = radius * math.cos(2 * math.pi * theta / (1 << 20))
        error = abs((rotate(radius, theta) >> 2) - exact) / (4 + radius * 1e-5)
        worst = max(worst, error)
    return worst


def test_cordic_follows_cosine():
    assert worst_cosine_error(cordic_x) <= 1.0


def test_cosine_check_rejects_a_misaligned_angle():
    assert worst_cosine_error(wrong_cordic_x) > 100.0


def test_die_grid_and_direction():
    config = TopConfig(origin=1000, scale=0x2000)
    rising = rot_lane(100000, (1 << 20) - 1, config)
    falling = rot_lane(100000, 1, config)
    assert rising.pos == rising.u and rising.sector == 15
    assert falling.pos == (1 << 19) - 1 - falling.u and falling.sector == 0
    assert abs(falling.u - (100000 - 1000) // 2) <= 2
    assert rot_lane(500, 0, config) is None


# normalization

def reciprocal_mean(total, count, shift):
    reciprocal = -(-(16 << shift) // count)
    return (total * reciprocal) >> shift


def reciprocal_errors(shift):
    return sum(1 for count in range(1, 9) for total in range(1 << 15)
               if reciprocal_mean(total, count, shift) != mean_of(total, count))


def test_mean_matches_reciprocal_multiply():
    assert reciprocal_errors(18) == 0
    assert mean_of(8 * 4095, 8) == 0xFFF0


def test_short_reciprocal_is_caught():
    assert reciprocal_errors(12) > 0


# partition

def lanes(die, first, values, direction=0):
    step = -1 if direction else 1
    return [Lane(die, first + step * k, 1 if value is not None else 0, [value or 0] * 4)
            for k, value in enumerate(values)]


def test_neighbours_and_line_start():
    channel = Channel(0, ChanConfig(hist_shift=4, min_count=0, margin=0))
    channel.thr = [0] * 16
    channel.ref[99] = 10 * 16
    channel.ref[100] = 0
    channel.ref[101] = 0
    channel.quad(True, 0, 3, lanes(7, 100, [10, None, None, None]), 0)
    assert [(flag.pixel, flag.excess) for flag in channel.flags] == [(100, 10)]
    channel.flags.clear()
    channel.previous_old = {99: 10 * 16}
    channel.ref[100] = 0
    channel.quad(False, 0, 3, lanes(7, 100, [10, None, None, None]), 0)
    assert channel.flags == []


def test_die_edge_and_missing_reference():
    channel = Channel(1, ChanConfig(min_count=0, margin=0))
    channel.thr = [0] * 16
    channel.ref[2047] = 50 * 16
    channel.ref[2046] = NO_REF
    channel.quad(True, 1, 2, lanes(3, 2047, [60, None, None, None], direction=1), 0)
    assert [(flag.pixel, flag.excess) for flag in channel.flags] == [(2047, 10)]
    assert channel.hist[(2 << 5) | min(160 >> 4, 31)] == 1


def test_histogram_counts_every_update_but_the_engine_slot():
    channel = Channel(0, ChanConfig(hist_shift=4, min_count=0, margin=0x40))
    channel.ref = [0] * 2048
    for quad in range(400):
        channel.quad(quad == 0, 0, 0, lanes(1, (4 * quad) % 2048, [0, 0, 0, 0]), quad)
    assert channel.hdrop == 800 // 16
    assert channel.hist[0] == 800 - 800 // 16
    assert channel.thr[0] == (32 << 4) + 0x40


def test_ageing_halves_the_next_pass():
    channel = Channel(0, ChanConfig(hist_shift=3, min_count=100, margin=5))
    channel.hist[3] = 0x9000
    channel.hist[7] = 150
    for step in range(32):
        channel.engine_step(16 * step + 15)
    assert channel.age[0] and channel.publish[-1][2] == (8 << 3) + 5
    for step in range(512, 544):
        channel.engine_step(16 * step + 15)
    assert channel.hist[3] == 0x4800 and channel.hist[7] == 75
    assert channel.age[0]
    for step in range(1024, 1056):
        channel.engine_step(16 * step + 15)
    assert channel.hist[3] == 0x2400 and not channel.age[0]


def test_pass_end_keeps_the_settings_of_its_slot():
    # transfer 511 ends the sector 0 pass and a line start with new settings follows it at once
    channel = Channel(2, ChanConfig(hist_shift=3, min_count=0, margin=0x30))
    channel.ref = [0] * 2048
    for quad in range(256):
        channel.quad(quad == 0, 0, 1, lanes(1, (4 * quad) % 2048, [0, 0, 0, 0]), quad)
    channel.load(ChanConfig(hist_shift=2, min_count=0, margin=0x50))
    for quad in range(256, 264):
        channel.quad(quad == 256, 0, 1, lanes(1, (4 * quad) % 2048, [3, 3, 3, 3]), quad)
    assert channel.thr[0] == (32 << 3) + 0x30
    assert channel.hist[(1 << 5) | (48 >> 2)] == 15 and channel.hist[(1 << 5) | (48 >> 3)] == 0


# window

def test_window_restart_behind_and_ninth():
    config = TopConfig(origin=0, lag=16)
    model = Model(config, [ChanConfig() for _ in range(4)])
    theta = 0x10000 - 100

    def sample(u):
        radius, angle = gen_cases.locate(u, theta, config)
        return radius, angle, 0x123456789ABC

    model.step(True, [sample(400000), sample(399999)])
    for _ in range(5):
        model.step(True, [sample(399998), sample(399998)])
    model.step(True, [sample(399000), sample(400500)])
    model.finish()
    assert model.counters['restart'] == 2
    assert model.counters['behind'] == 1
    assert model.counters['ninth'] == 2
    assert model.counters['accepted'] == 13


def test_turn_restarts_and_keeps_one_direction():
    config = TopConfig(origin=-900000, lag=4)
    model = Model(config, [ChanConfig() for _ in range(4)])
    turn = 146 * 2048 + 1792

    def sample(u, theta):
        radius, angle = gen_cases.locate(u, theta, config)
        return radius, angle, 0

    for step in range(8):
        model.step(True, [sample(turn + 20 - 2 * step, (1 << 19) - 900), sample(turn + 19 - 2 * step, (1 << 19) - 900)])
    model.step(True, [sample(turn, (1 << 19) + 900), sample(turn + 1, (1 << 19) + 900)])
    model.finish()
    assert model.counters['restart'] == 2
    assert model.counters['accepted'] == 18
    assert model.checks.clean()
    directions = [direction for _, _, line_start, direction in model.quads]
    starts = [index for index, (_, _, line_start, _) in enumerate(model.quads) if line_start]
    assert starts == [0, starts[1]] and set(directions[:starts[1]]) == {1} and set(directions[starts[1]:]) == {0}


# case files

def test_case_files_round_trip(tmp_path):
    model, builder, config, counts = gen_cases.build('window')
    gen_cases.write_case(tmp_path, model, builder, config, counts)
    stim = gen_cases.read_hex(tmp_path / 'stim.hex')
    assert [gen_cases.stim_entry(word) for word in stim] == builder.cycles
    replay = Model(TopConfig(**vars(model.config)), [ChanConfig(**vars(c.config)) for c in model.channels])
    replay.run([gen_cases.stim_entry(word) for word in stim])
    expected = sorted(gen_cases.read_hex(tmp_path / 'expect.hex'))
    assert sorted(gen_cases.expect_word(flag) for flag in replay.flags()) == expected
    assert len(gen_cases.read_hex(tmp_path / 'counts.hex')) == len(counts)


def test_short_file_is_rejected(tmp_path):
    path = tmp_path / 'expect.hex'
    path.write_text('0000003\n0000001\n0000002\n')
    with pytest.raises(AssertionError):
        gen_cases.read_hex(path)


def test_committed_cases_are_current(tmp_path):
    cases = Path(__file__).resolve().parent / 'cases'
    for name in ('window', 'sector_die', 'hist', 'multihit', 'multihit_ninth'):
        model, builder, config, counts = gen_cases.build(name)
        gen_cases.write_case(tmp_path / name, model, builder, config, counts)
        for kind in ('stim', 'config', 'expect', 'counts'):
            fresh = (tmp_path / name / f'{kind}.hex').read_text()
            assert fresh == (cases / name / f'{kind}.hex').read_text(), f'{name}/{kind}.hex is stale'


def test_multihit_ninth_keeps_multihit_and_bursts():
    model, builder, config, counts = gen_cases.build('multihit_ninth')
    plain = gen_cases.build('multihit')[1]
    first = builder.skid_replay_from
    assert builder.cycles[:first] == plain.cycles
    arbitration = gen_cases.replay_banks(builder, model.config, first)
    assert (arbitration.lost, arbitration.unsettled, arbitration.peak) == (0, 0, gen_cases.NINTH_BURST_CYCLES)
    assert arbitration.runs() == gen_cases.NINTH_BURST_CYCLES
    assert sum(1 for count in arbitration.drops if count >= 3) == 4 * gen_cases.NINTH_BURST_CYCLES
    assert model.checks.clean()


def test_skid_replay_needs_a_place_per_burst_cycle(monkeypatch):
    model, builder, config, counts = gen_cases.build('multihit_ninth')
    monkeypatch.setattr(gen_cases, 'SKID_DEPTH', gen_cases.NINTH_BURST_CYCLES)
    assert gen_cases.replay_banks(builder, model.config, builder.skid_replay_from).lost == 0
    monkeypatch.setattr(gen_cases, 'SKID_DEPTH', gen_cases.NINTH_BURST_CYCLES - 1)
    assert gen_cases.replay_banks(builder, model.config, builder.skid_replay_from).lost > 0


def test_hist_age_case_halves_sector_zero_alone(tmp_path):
    model, builder, config, counts = gen_cases.build('hist_age')
    assert gen_cases.sector_zero_aged(model, counts)
    assert not gen_cases.sector_zero_aged(model, gen_cases.unaged_counts(model, counts))
    assert len(builder.cycles) <= 1 << 16
    gen_cases.write_case(tmp_path, model, builder, config, counts)
    cases = Path(__file__).resolve().parent / 'cases' / 'hist_age'
    for kind in ('stim', 'config', 'expect', 'counts'):
        assert (tmp_path / f'{kind}.hex').read_text() == (cases / f'{kind}.hex').read_text(), f'hist_age/{kind}.hex is stale'
