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


def direct_round(total, revision="base"):
    total = (total + 2**39) % 2**40 - 2**39
    exact = Fraction(total, 2**15)
    value = math.floor(exact + Fraction(1, 2))
    if revision == "respin" and exact - math.floor(exact) == Fraction(1, 2) and value % 2:
        value -= 1
    return max(-32768, min(32767, value))


def direct_value(rows, weights, target, column, revision="base"):
    total_i = 0
    total_q = 0
    for row in range(2):
        for channel in range(32):
            for k in range(5):
                weight_i, weight_q = (int(v) for v in weights[target][row][channel][k])
                sample_i, sample_q = direct_sample(rows, row, channel, column + k - 2)
                total_i += weight_i * sample_i - weight_q * sample_q
                total_q += weight_i * sample_q + weight_q * sample_i
    return direct_round(total_i, revision), direct_round(total_q, revision), total_i, total_q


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

def check_computation(name, rows, weights, chosen, revision="base"):
    fast = model.fill_rows(rows, weights, revision)
    expected = []
    wrapped = 0
    for target, column in chosen:
        value_i, value_q, total_i, total_q = direct_value(rows, weights, target, column, revision)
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


# Exact ties and their neighbours, in units of 2^-15 of the 40-bit sum, with
# the result of each revision worked out by hand: value, base, respin.
HALF = 2**14
UNIT = 2**15
TIES = [
    (0 * UNIT + HALF, 1, 0),                     # 0.5, even kept bit
    (1 * UNIT + HALF, 2, 2),                     # 1.5, odd kept bit
    (2 * UNIT + HALF, 3, 2),                     # 2.5
    (-1 * UNIT + HALF, 0, 0),                    # -0.5, odd kept bit (-1)
    (-2 * UNIT + HALF, -1, -2),                  # -1.5, even kept bit (-2)
    (-3 * UNIT + HALF, -2, -2),                  # -2.5
    (0 * UNIT + HALF + 1, 1, 1),                 # just above 0.5
    (0 * UNIT + HALF - 1, 0, 0),                 # just below 0.5
    (-2 * UNIT + HALF + 1, -1, -1),              # just above -1.5
    (-2 * UNIT + HALF - 1, -2, -2),              # just below -1.5
    (16382 * UNIT + HALF, 16383, 16382),         # 16382.5
    (32766 * UNIT + HALF, 32767, 32766),         # 32766.5, beside saturation
    (32766 * UNIT + HALF + 1, 32767, 32767),
    (32767 * UNIT + HALF, 32767, 32767),         # 32767.5 rounds to 32768 and saturates
    (32767 * UNIT + HALF - 1, 32767, 32767),
    (32768 * UNIT + HALF, 32767, 32767),         # 32768.5 saturates
    (-32767 * UNIT + HALF, -32766, -32766),      # -32766.5
    (-32768 * UNIT + HALF, -32767, -32768),      # -32767.5, beside saturation
    (-32769 * UNIT + HALF, -32768, -32768),      # -32768.5 rounds to -32768
    (-32770 * UNIT + HALF, -32768, -32768),      # -32769.5 saturates
    (-32770 * UNIT + HALF + 1, -32768, -32768),
    (2**40 + 2 * UNIT + HALF, 3, 2),             # 2.5 after a wrap of the sum
]


def check_ties():
    values = np.array([value for value, _, _ in TIES], dtype=np.int64)
    passed = True
    for column, revision in ((1, "base"), (2, "respin")):
        fast = model.round_saturate(values, revision)
        bad = [(row[0], int(got), row[column]) for row, got in zip(TIES, fast)
               if int(got) != row[column] or direct_round(row[0], revision) != row[column]]
        for value, got, want in bad:
            print(f"  ties, {revision}: a = {value} ({value / UNIT}): model {got}, by hand {want}, "
                  f"formula {direct_round(value, revision)}")
        print(f"  ties, {revision}: {len(TIES)} values, {len(bad)} mismatches")
        passed &= not bad
    return passed


def check_status_bit():
    """STATUS bit 4: set by a host gap in the respin, never in the base."""
    results = []
    for revision, after_gap in (("base", 0x0), ("respin", 0x10)):
        engine = model.Engine(model.read_lanes(), revision)
        start = engine.status
        engine.host_gap()
        set_value = engine.status
        engine.write_status(0x0C)
        kept = engine.status
        engine.write_status(0x10)
        cleared = engine.status
        engine.write_status(0x10)
        engine.host_gap()
        again = engine.status
        engine.reset()
        good = (start == 0 and set_value == after_gap and kept == after_gap and cleared == 0
                and again == after_gap and engine.status == 0)
        print(f"  status bit 4, {revision}: after a gap {set_value:04x}, after clears {kept:04x} "
              f"and {cleared:04x}, clear then gap {again:04x}: {'as expected' if good else 'wrong'}")
        results.append(good)
    return all(results)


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
    results.append(check_ties())
    results.append(check_status_bit())

    # half-scale weights on odd samples give a tie in most sums
    rows, weights = random_data(rng, [-32767, -32765, -3, -1, 1, 3, 32765, 32767])
    weights[:] = 0
    weights[:, 0, 3, 2] = (16384, 0)
    weights[:, 1, 16 + 7, 1] = (-32768, 0)
    for revision in model.REVISIONS:
        results.append(check_computation(f"ties, {revision}", rows, weights, points(rng, 24), revision)[0])
    differ = int(np.sum(model.fill_rows(rows, weights, "base") != model.fill_rows(rows, weights, "respin")))
    print(f"  ties: {differ} values differ between the revisions")
    results.append(differ > 0)
    results.append(check_blocks())

    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed")
    return 0 if passed == len(results) else 1


if __name__ == "__main__":
    sys.exit(main())
