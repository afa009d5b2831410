#!/usr/bin/env python3
# Reference model self-test

import math
import random
import sys
from fractions import Fraction
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import kspace_model as model  # noqa: E402
from kspace_model import Beat, Header  # noqa: E402

EXTREMES = [model.SAMPLE_MIN, model.SAMPLE_MIN + 1, -1, 0, 1, model.SAMPLE_MAX - 1, model.SAMPLE_MAX]


# Formula evaluated directly, one point at a time

def direct_sample(rows, row, channel, position):
    if position < 0 or position > 255:
        return 0, 0
    if channel < 16:
        i, q = rows[row][channel][position]
        return int(i), int(q)
    if position == 0:
        return 0, 0
    i, q = rows[2 + row][channel - 16][256 - position]
    return int(i), min(-int(q), 32767)


def direct_round(total):
    total = (total + 2**39) % 2**40 - 2**39
    value = math.floor(Fraction(total, 2**15) + Fraction(1, 2))
    return max(-32768, min(32767, value))


def direct_value(rows, weights, target, column):
    total_i = 0
    total_q = 0
    for row in range(2):
        for channel in range(32):
            for k in range(5):
                weight_i, weight_q = (int(v) for v in weights[target][row][channel][k])
                sample_i, sample_q = direct_sample(rows, row, channel, column + k - 2)
                total_i += weight_i * sample_i - weight_q * sample_q
                total_q += weight_i * sample_q + weight_q * sample_i
    return direct_round(total_i), direct_round(total_q), total_i, total_q


def compare(fast, expected):
    """Mismatches between the fast results and (target, column, expected) triples."""
    mismatches = []
    for target, column, value in expected:
        got = tuple(int(v) for v in fast[target, column])
        if got != value:
            mismatches.append((target, column, got, value))
    return mismatches


# Test data

def random_data(rng, pool=None):
    def draw():
        return rng.choice(pool) if pool else rng.randint(-32768, 32767)
    rows = np.array([draw() for _ in range(4 * 16 * 256 * 2)], dtype=np.int64).reshape(4, 16, 256, 2)
    weights = np.array([draw() for _ in range(16 * 2 * 32 * 5 * 2)],
                       dtype=np.int64).reshape(16, 2, 32, 5, 2)
    return rows, weights


def wrapping_data():
    rows = np.zeros((4, 16, 256, 2), dtype=np.int64)
    rows[0:2] = (model.SAMPLE_MIN, model.SAMPLE_MIN)
    rows[2:4] = (model.SAMPLE_MIN, model.SAMPLE_MAX)
    weights = np.zeros((16, 2, 32, 5, 2), dtype=np.int64)
    weights[0] = (model.SAMPLE_MIN, model.SAMPLE_MAX)
    weights[1] = (model.SAMPLE_MAX, model.SAMPLE_MIN)
    weights[2, :, :, :3] = (model.SAMPLE_MIN, model.SAMPLE_MAX)
    return rows, weights


def points(rng, count):
    edges = [0, 1, 2, 3, 127, 252, 253, 254, 255]
    chosen = [(rng.randrange(16), rng.choice(edges)) for _ in range(count // 2)]
    chosen += [(rng.randrange(16), rng.randrange(256)) for _ in range(count - len(chosen))]
    return chosen


# Checks

def check_computation(name, rows, weights, chosen):
    fast = model.fill_rows(rows, weights)
    expected = []
    wrapped = 0
    for target, column in chosen:
        value_i, value_q, total_i, total_q = direct_value(rows, weights, target, column)
        expected.append((target, column, (value_i, value_q)))
        wrapped += sum(not -2**39 <= total < 2**39 for total in (total_i, total_q))
    mismatches = compare(fast, expected)
    for target, column, got, value in mismatches[:5]:
        print(f"  {name}: target coil {target} column {column}: model {got}, formula {value}")
    print(f"  {name}: {len(chosen)} points, {wrapped} wrapped sums, {len(mismatches)} mismatches")
    return not mismatches, fast, expected, wrapped


def check_rounding():
    values = [0, 2**14 - 1, 2**14, 3 * 2**14, -2**14, -2**14 - 1, -3 * 2**14,
              2**30 - 2**14 - 1, 2**30 - 2**14, -2**30 - 2**14, -2**30 - 2**14 - 1,
              2**39 - 1, -2**39, 2**39, 2**40 + 5 * 2**14, -2**40 - 3 * 2**14]
    fast = model.round_saturate(np.array(values, dtype=np.int64))
    bad = [(v, int(f), direct_round(v)) for v, f in zip(values, fast) if int(f) != direct_round(v)]
    for value, got, want in bad:
        print(f"  rounding: a = {value}: model {got}, formula {want}")
    print(f"  rounding: {len(values)} values, {len(bad)} mismatches")
    return not bad


def check_wrong_value_caught(fast, expected):
    target, column, (value_i, value_q) = expected[3]
    corrupted = list(expected)
    corrupted[3] = (target, column, (value_i ^ 1, value_q))
    caught = len(compare(fast, corrupted))
    print(f"  wrong expected value: {caught} mismatch reported")
    return caught == 1


def check_blocks():
    """Block rules on short streams: expected STATUS and egress layout."""
    rng = random.Random(7)
    lanes = model.read_lanes()
    rows, weights = random_data(rng, [-3, -1, 0, 2, 5])
    weight_beats = model.block(Header(model.KIND_WEIGHTS, exponent=0x81).pack(), model.weight_payload(weights))
    rowset_header = Header(model.KIND_ROWSET, copy_a=1, copy_b=1, exponent=0x90, row=7, row_a=6, row_b=8)
    rowset_beats = model.block(rowset_header.pack(), model.rowset_payload(rows))
    stray = [Beat(0x1, 0, 0), Beat(0x2, 0, 1)]
    groups = model.groups(lanes)

    scenarios = [
        ("stray beats after reset", stray + weight_beats, 0x1, 0),
        ("row set before weights", rowset_beats, 0x8, 0),
        ("weights and row set", weight_beats + rowset_beats, 0x1, 2 * 513 + 1 + 16 * groups),
        ("header without tuser", weight_beats + [Beat(0x1, 0, 0), Beat(0, 0, 1)], 0x5, 0),
        ("short weight block", weight_beats[:100] + [Beat(0, 0, 1)], 0x4, 0),
        ("row set cut in row B", weight_beats + rowset_beats[:600] + [Beat(0, 0, 1)], 0x5, 513 + 89),
    ]
    passed = True
    for name, beats, status, egress in scenarios:
        engine = model.Engine(lanes)
        engine.run(beats)
        good = engine.status == status and len(engine.egress) == egress
        passed &= good
        print(f"  blocks: {name}: STATUS {engine.status:04x}, {len(engine.egress)} egress beats"
              f"{'' if good else f' (expected {status:04x}, {egress})'}")

    # filled-row header, layout and payload of the full run
    engine = model.Engine(lanes)
    egress = engine.run(weight_beats + rowset_beats)
    filled = egress[1026:]
    header = Header.unpack(filled[0].data)
    results = model.fill_rows(rows, weights)
    good = (filled[0].user == 1 and header.kind == model.KIND_FILLED
            and header.exponent == 0x11 and header.row == 7
            and egress[0].data == Header(model.KIND_ACQUIRED, exponent=0x90, row=6).pack()
            and egress[513].data == Header(model.KIND_ACQUIRED, exponent=0x90, row=8).pack()
            and [beat.data for beat in egress[1:513]] == [beat.data for beat in rowset_beats[1:513]]
            and sum(beat.last for beat in filled) == 1 and filled[-1].last == 1)
    for beat_number in (1, 16 * groups):
        group, order = divmod(beat_number - 1, 16)
        target = 4 * (order % 4) + order // 4
        samples = model.unpack_samples(filled[beat_number].data)
        for j in range(8):
            column = group * lanes + j
            want = tuple(int(v) for v in results[target, column]) if j < lanes and column < 256 else (0, 0)
            good &= samples[j] == want
    passed &= good
    print(f"  blocks: filled-row block layout {'matches' if good else 'does not match'}")

    # payload order of weights and row sets, from the beat and sample numbers
    good = True
    for w in rng.sample(range(5120), 40):
        sample = model.unpack_samples(weight_beats[1 + w // 8].data)[w % 8]
        good &= sample == tuple(int(v) for v in weights[w // 320, (w // 160) % 2, (w // 5) % 32, w % 5])
    for n in rng.sample(range(2048), 40):
        column = 8 * ((n // 16) % 32) + rng.randrange(8)
        sample = model.unpack_samples(rowset_beats[1 + n].data)[column % 8]
        good &= sample == tuple(int(v) for v in rows[n // 512, n % 16, column])
    passed &= good
    print(f"  blocks: payload order {'matches' if good else 'does not match'}")
    return passed


def main():
    rng = random.Random(12345)
    print(f"test_model: LANES = {model.read_lanes()}")
    results = []

    rows, weights = random_data(rng)
    good, fast, expected, _ = check_computation("random full scale", rows, weights, points(rng, 24))
    results.append(good)
    results.append(check_wrong_value_caught(fast, expected))

    rows, weights = random_data(rng, EXTREMES)
    results.append(check_computation("edge values", rows, weights, points(rng, 24))[0])

    rows, weights = wrapping_data()
    chosen = [(target, column) for target in (0, 1, 2) for column in (0, 1, 2, 100, 254, 255)]
    good, _, _, wrapped = check_computation("wrapping sums", rows, weights, chosen)
    results.append(good and wrapped > 0)

    results.append(check_rounding())
    results.append(check_blocks())

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
