#!/usr/bin/env python3
# Engine test case generator

import random
import sys
import time
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import kspace_model as model  # noqa: E402
from kspace_model import Header  # noqa: E402

CASES_DIRECTORY = model.REPOSITORY / "tests" / "cases"
COMMAND = "python3 model/generate_cases.py"


# Random data

def uniform(rng, shape, low, high):
    values = [rng.randint(low, high) for _ in range(int(np.prod(shape)))]
    return np.array(values, dtype=np.int64).reshape(shape)


def full_scale(rng, shape, extremes=0.1):
    """Full 16-bit range, with a share of -32768 and +32767."""
    values = []
    for _ in range(int(np.prod(shape))):
        pick = rng.random()
        if pick < extremes / 2:
            values.append(model.SAMPLE_MIN)
        elif pick < extremes:
            values.append(model.SAMPLE_MAX)
        else:
            values.append(rng.randint(model.SAMPLE_MIN, model.SAMPLE_MAX))
    return np.array(values, dtype=np.int64).reshape(shape)


def make_columns_differ(rows, rng, draw):
    """Redraw samples until no two columns of a row hold the same sample."""
    for slot in range(rows.shape[0]):
        for coil in range(rows.shape[1]):
            while True:
                seen = {}
                repeats = []
                for column in range(model.COLUMNS):
                    key = tuple(rows[slot, coil, column])
                    if key in seen:
                        repeats.append(column)
                    seen[key] = column
                if not repeats:
                    break
                for column in repeats:
                    rows[slot, coil, column] = draw()
    return rows


def workload_weights(rng, scales):
    weights = np.zeros((model.COILS, model.ROWS, model.CHANNELS, model.KERNEL, 2), dtype=np.int64)
    for target, scale in enumerate(scales):
        weights[target] = uniform(rng, weights.shape[1:], -scale, scale)
    return weights


def random_header(rng, copy_a, copy_b):
    return Header(model.KIND_ROWSET, copy_a=copy_a, copy_b=copy_b,
                  exponent=rng.randint(0, 255), row=rng.randint(0, 255),
                  row_a=rng.randint(0, 255), row_b=rng.randint(0, 255))


# Blocks

def weight_block(weights, exponent, last_at=None, extra=0, rng=None, noise=0):
    payload = model.weight_payload(weights)
    if extra:
        payload = payload + [rng.getrandbits(256) for _ in range(extra)]
    header = Header(model.KIND_WEIGHTS, exponent=exponent).pack() | noise
    return model.block(header, payload, last_at)


def rowset_block(rows, header, last_at=None, noise=0, extra=0, rng=None):
    payload = model.rowset_payload(rows)
    if extra:
        payload = payload + [rng.getrandbits(256) for _ in range(extra)]
    return model.block(header.pack() | noise, payload, last_at)


def ignored_noise(rng, kind):
    return rng.getrandbits(256) & model.IGNORED_BITS[kind]


# Cases

def case_weights_only():
    rng = random.Random(6001)
    weights = workload_weights(rng, [1200] * model.COILS)
    return weight_block(weights, 0x05), 0


def case_basic():
    rng = random.Random(5001)
    weights = workload_weights(rng, [rng.randint(400, 1600) for _ in range(model.COILS)])
    rows = uniform(rng, (4, model.COILS, model.COLUMNS, 2), -20000, 20000)
    header = random_header(rng, 1, 1)
    beats = weight_block(weights, 0xFD) + rowset_block(rows, header)
    return beats, 1


def case_workload():
    rng = random.Random(1001)
    scales = [rng.randint(300, 2500) for _ in range(model.COILS)]
    weights = workload_weights(rng, scales)
    beats = weight_block(weights, 0x12)
    for copy_a, copy_b in ((1, 0), (0, 1)):
        rows = uniform(rng, (4, model.COILS, model.COLUMNS, 2), -29000, 29000)
        beats += rowset_block(rows, random_header(rng, copy_a, copy_b))
    return beats, 2


ALIGNED_DATA = range(96, 160)
ALIGNED_MIRROR = range(97, 161)


def edges_rows(rng):
    rows = full_scale(rng, (4, model.COILS, model.COLUMNS, 2), extremes=0.2)

    # put Q = -32768 in every coil of rows A' and B' at a few columns
    for slot in (2, 3):
        for coil in range(model.COILS):
            for column in rng.sample(range(1, model.COLUMNS), 6):
                rows[slot, coil, column, 1] = model.SAMPLE_MIN

    # align the middle columns near (-32768, -32768) after conjugation
    for slot in range(4):
        columns = ALIGNED_DATA if slot < 2 else ALIGNED_MIRROR
        for coil in range(model.COILS):
            offsets = rng.sample(range(256), len(columns))
            for column, offset in zip(columns, offsets):
                real = model.SAMPLE_MIN + offset % 16
                imaginary = model.SAMPLE_MIN + offset // 16
                if slot >= 2:
                    imaginary = model.SAMPLE_MAX - offset // 16
                rows[slot, coil, column] = (real, imaginary)

    make_columns_differ(rows, rng, lambda: tuple(full_scale(rng, (2,), 0.2)))

    # load mirror column 0 with large values that must never be read
    for slot in (2, 3):
        for coil in range(model.COILS):
            rows[slot, coil, 0] = (rng.choice([model.SAMPLE_MIN, model.SAMPLE_MAX]),
                                   rng.choice([model.SAMPLE_MIN, model.SAMPLE_MAX]))
    return rows


def aligned(rng, count, sign):
    """Weights of one target coil at full scale on count random taps."""
    weights = np.zeros((model.ROWS, model.CHANNELS, model.KERNEL, 2), dtype=np.int64)
    value = (model.SAMPLE_MIN, model.SAMPLE_MAX) if sign > 0 else (model.SAMPLE_MAX, model.SAMPLE_MIN)
    taps = rng.sample(range(model.ROWS * model.CHANNELS * model.KERNEL), count)
    for tap in taps:
        weights.reshape(-1, 2)[tap] = value
    return weights


def single(row, channel, column, value):
    weights = np.zeros((model.ROWS, model.CHANNELS, model.KERNEL, 2), dtype=np.int64)
    weights[row, channel, column] = value
    return weights


def edges_weights(rng):
    shape = (model.ROWS, model.CHANNELS, model.KERNEL, 2)
    weights = np.zeros((model.COILS,) + shape, dtype=np.int64)
    weights[0] = full_scale(rng, shape, extremes=0.3)
    weights[1] = full_scale(rng, shape, extremes=0.3)
    weights[2] = uniform(rng, shape, -256, 256)
    weights[3] = uniform(rng, shape, -2048, 2048)

    # single taps: ties, conjugate saturation, product saturation, zero padding
    weights[4] = single(0, 3, 2, (16384, 0))
    weights[5] = single(0, 16 + 5, 2, (model.SAMPLE_MAX, 0))
    weights[6] = single(1, 16 + 9, 0, (model.SAMPLE_MIN, 0))
    weights[7] = single(1, 12, 4, (0, model.SAMPLE_MAX))

    # aligned taps: sums near and beyond the 40-bit range
    weights[8] = aligned(rng, 320, +1)
    weights[9] = aligned(rng, 200, +1)
    weights[10] = aligned(rng, 320, -1)
    weights[11] = aligned(rng, 240, -1)
    weights[12] = aligned(rng, 290, +1)

    weights[13] = full_scale(rng, shape, extremes=0.3)
    weights[13, :, 16:] = 0
    weights[14] = uniform(rng, shape, -1024, 1024)
    weights[14, :, :16] = 0
    weights[15] = single(0, 16 + 1, 0, (model.SAMPLE_MAX, model.SAMPLE_MIN))
    weights[15, 1, 16 + 14, 1] = (model.SAMPLE_MIN, model.SAMPLE_MAX)
    return weights


def edges_coverage(rows, weights):
    """Count the edge effects that the edges case must show, and fail where one is missing."""
    window = model.window_channels(rows)
    sums = model.accumulate(window, weights)
    results = model.round_saturate(sums)
    unsaturated = (model.wrap(sums) + (1 << 14)) >> 15
    wrapped = model.wrap(sums) != sums
    ties = (model.wrap(sums) & 0x7FFF) == 0x4000

    # conjugate that wraps instead of saturating
    mirror_q = np.zeros_like(window[..., 1])
    mirror_q[:, model.COILS:, 3:model.COLUMNS + 2] = rows[2:4, :, model.COLUMNS - 1:0:-1, 1]
    wrong_conjugate = window.copy()
    wrong_conjugate[..., 1] = np.where(mirror_q == model.SAMPLE_MIN, model.SAMPLE_MIN, window[..., 1])

    # mirror column 0 read at positions 0 and 256
    wrong_mirror = window.copy()
    for position in (0, 256):
        wrong_mirror[:, model.COILS:, position + 2, 0] = rows[2:4, :, 0, 0]
        wrong_mirror[:, model.COILS:, position + 2, 1] = np.minimum(-rows[2:4, :, 0, 1], model.SAMPLE_MAX)

    # weights two kernel columns late
    late = np.roll(window, 2, axis=2)

    figures = {
        "saturated results": int(np.sum(unsaturated != results)),
        "wrapped sums": int(np.sum(wrapped)),
        "wrapped sums that change the result": int(np.sum(
            wrapped & (results != np.clip((sums + (1 << 14)) >> 15, -32768, 32767)))),
        "rounding ties, positive": int(np.sum(ties & (model.wrap(sums) > 0))),
        "rounding ties, negative": int(np.sum(ties & (model.wrap(sums) < 0))),
        "results changed by a wrapping conjugate": int(np.sum(
            model.round_saturate(model.accumulate(wrong_conjugate, weights)) != results)),
        "results changed by reading mirror column 0": int(np.sum(
            model.round_saturate(model.accumulate(wrong_mirror, weights)) != results)),
        "results changed by weights two columns late": int(np.sum(
            model.round_saturate(model.accumulate(late, weights)) != results)),
        "unsaturated results": int(np.sum(np.abs(unsaturated) < 32767)),
    }
    for name, value in figures.items():
        print(f"  edges: {name}: {value}")
        if value == 0:
            raise SystemExit(f"edges case shows no {name}")


def case_edges():
    rng = random.Random(2001)
    weights = edges_weights(rng)
    rows = edges_rows(rng)
    edges_coverage(rows, weights)

    header = Header(model.KIND_ROWSET, copy_a=1, copy_b=1, exponent=0x64,
                    row=200, row_a=199, row_b=201)
    beats = weight_block(weights, 0x50, noise=ignored_noise(rng, model.KIND_WEIGHTS))
    beats += rowset_block(rows, header, noise=ignored_noise(rng, model.KIND_ROWSET))
    return beats, 1


# Sums of the ties case, y = s1 / 2 - s2 + s3 / 2^15 for the samples s1 of
# row A, s2 of row B and s3 of the conjugated row A', as (s1, s2, s3).
TIE_SCENARIOS = [
    (1, 0, 0), (3, 0, 0), (5, 0, 0), (-1, 0, 0), (-3, 0, 0), (-5, 0, 0),
    (1, 0, 1), (1, 0, -1), (-3, 0, 1), (-3, 0, -1),
    (32767, 0, 0), (32765, 0, 0), (-32767, 0, 0), (-32765, 0, 0),
    (-1, -32767, 0), (1, -32767, 0), (3, -32767, 0), (-3, -32767, 0),
    (-1, -32768, 0), (1, -32768, 0), (-1, -32767, 1), (-1, -32767, -1),
    (-1, 32767, 0), (-3, 32767, 0), (-5, 32767, 0), (1, 32767, 0), (3, 32767, 0),
    (-1, 32767, 1), (-1, 32767, -1),
    (2, 5, 0), (0, 0, 0),
]


def ties_data(rng):
    """Three taps per target coil that put its sums on the scenarios above."""
    weights = np.zeros((model.COILS, model.ROWS, model.CHANNELS, model.KERNEL, 2), dtype=np.int64)
    rows = uniform(rng, (4, model.COILS, model.COLUMNS, 2), -20000, 20000)
    for target in range(model.COILS):
        weights[target, 0, target, 2] = (16384, 0)
        weights[target, 1, target, 2] = (model.SAMPLE_MIN, 0)
        weights[target, 0, model.COILS + target, 2] = (1, 0)
        for column in range(model.COLUMNS):
            for part in range(2):
                s1, s2, s3 = TIE_SCENARIOS[(column + 7 * target + 13 * part) % len(TIE_SCENARIOS)]
                rows[0, target, column, part] = s1
                rows[1, target, column, part] = s2
                if column > 0:
                    rows[2, target, model.COLUMNS - column, part] = s3 if part == 0 else -s3
    return rows, weights


def ties_coverage(rows, weights):
    """Count the kinds of tie that the ties case must show, and fail where one is missing."""
    sums = model.accumulate(model.window_channels(rows), weights)
    base = model.round_saturate(sums, "base")
    respin = model.round_saturate(sums, "respin")
    tie = (sums & 0x7FFF) == 0x4000
    kept = sums >> 15
    even = (kept & 1) == 0
    near = (kept >= 32765) | (kept <= -32767)
    figures = {
        "positive ties with an even kept bit": int(np.sum(tie & even & (sums > 0))),
        "positive ties with an odd kept bit": int(np.sum(tie & ~even & (sums > 0))),
        "negative ties with an even kept bit": int(np.sum(tie & even & (sums < 0))),
        "negative ties with an odd kept bit": int(np.sum(tie & ~even & (sums < 0))),
        "ties beside or at positive saturation": int(np.sum(tie & near & (sums > 0))),
        "ties beside or at negative saturation": int(np.sum(tie & near & (sums < 0))),
        "ties that saturate": int(np.sum(tie & ((kept >= 32767) | (kept <= -32770)))),
        "sums just above a tie": int(np.sum((sums & 0x7FFF) == 0x4001)),
        "sums just below a tie": int(np.sum((sums & 0x7FFF) == 0x3FFF)),
        "results that differ between the revisions": int(np.sum(base != respin)),
    }
    for name, value in figures.items():
        print(f"  ties: {name}: {value}")
        if value == 0:
            raise SystemExit(f"ties case shows no {name}")


def case_ties():
    rng = random.Random(8001)
    rows, weights = ties_data(rng)
    ties_coverage(rows, weights)
    header = Header(model.KIND_ROWSET, exponent=0x0A, row=40, row_a=39, row_b=41)
    return weight_block(weights, 0x00) + rowset_block(rows, header), 1


def case_orders():
    rng = random.Random(3001)
    first = workload_weights(rng, [rng.randint(400, 2000) for _ in range(model.COILS)])
    truncated = workload_weights(rng, [2000] * model.COILS)
    third = workload_weights(rng, [rng.randint(400, 2000) for _ in range(model.COILS)])

    def rows():
        return uniform(rng, (4, model.COILS, model.COLUMNS, 2), -25000, 25000)

    # row set before any weights, copies asked for but not sent
    beats = rowset_block(rows(), random_header(rng, 1, 1))
    beats += weight_block(first, 0x03)
    beats += rowset_block(rows(), random_header(rng, 1, 0))
    beats += weight_block(truncated, 0x7E, last_at=300)
    beats += rowset_block(rows(), random_header(rng, 1, 1))
    beats += weight_block(third, 0xF0, noise=ignored_noise(rng, model.KIND_WEIGHTS))
    beats += rowset_block(rows(), random_header(rng, 0, 1), noise=ignored_noise(rng, model.KIND_ROWSET))
    return beats, 2


def case_malformed():
    rng = random.Random(4001)
    first = workload_weights(rng, [1000] * model.COILS)
    overlong = workload_weights(rng, [1000] * model.COILS)
    final = workload_weights(rng, [rng.randint(400, 2000) for _ in range(model.COILS)])
    impostor = workload_weights(rng, [2000] * model.COILS)

    # beats left from before the reset, discarded without an error
    beats = [model.Beat(rng.getrandbits(256), 0, 0) for _ in range(3)]
    beats += weight_block(first, 0x11)

    # unknown kinds, one with its tlast on the header
    beats += [model.Beat(Header(0).pack(), 1, 1)]
    unknown = [rng.getrandbits(256) for _ in range(5)]
    beats += model.block(Header(9, exponent=0x22).pack(), unknown)

    # row set cut inside copied row A
    rows = uniform(rng, (4, model.COILS, model.COLUMNS, 2), -25000, 25000)
    beats += rowset_block(rows, random_header(rng, 1, 1), last_at=301)

    # weight block without tlast on beat 640
    beats += weight_block(overlong, 0x33, last_at=643, extra=3, rng=rng)

    beats += weight_block(final, 0x44)

    # weight header without tuser, in header position
    beats += model.block(Header(model.KIND_WEIGHTS, exponent=0x55).pack(),
                         model.weight_payload(impostor), user_on_header=0)

    # row set without tlast on beat 2,048, both rows copied; its own
    # generator keeps the data of the other blocks as they were
    overlong_rng = random.Random(4002)
    rows = uniform(overlong_rng, (4, model.COILS, model.COLUMNS, 2), -25000, 25000)
    beats += rowset_block(rows, random_header(overlong_rng, 1, 1), last_at=model.ROWSET_BEATS + 3,
                          extra=3, rng=overlong_rng)

    # row set with tuser on a payload beat of row A'
    rows = uniform(rng, (4, model.COILS, model.COLUMNS, 2), -25000, 25000)
    rowset = rowset_block(rows, random_header(rng, 1, 1))
    marked = 1 + 2 * model.ROW_BEATS + 77
    rowset[marked] = model.Beat(rowset[marked].data, 1, 0)
    beats += rowset
    return beats, 1


CASES = [
    ("workload", case_workload, 0x0001,
     "One weight block and two row sets back to back, row A copied from the first and row B "
     "from the second. Random data within ±29,000 and weights whose range differs per target coil."),
    ("edges", case_edges, 0x0001,
     "One weight block and one row set with rows A and B copied, full-scale samples and weights, Q of -32768 in rows "
     "A' and B', large values in mirror column 0, rounding ties, sums that wrap modulo 2^40, "
     "saturated results and noise in the ignored header bits."),
    ("orders", case_orders, 0x000D,
     "A row set before any weights (dropped), weights W1, row set R1, a weight block cut at "
     "payload beat 300, a row set R2 (dropped), weights W3 and row set R3. Each weight block "
     "differs, and W3 and R3 carry noise in the ignored header bits."),
    ("malformed", case_malformed, 0x0005,
     "Three beats without tuser (discarded), a weight block, unknown kinds 0 and 9, a row set cut "
     "at payload beat 301 inside copied row A, a weight block of 643 payload beats, a weight block, "
     "a weight header without tuser followed by 640 beats, a row set of 2,051 payload beats with rows A "
     "and B copied, and a row set with tuser on one payload beat."),
    ("basic", case_basic, 0x0001,
     "One weight block and one row set with rows A and B copied."),
    ("weights_only", case_weights_only, 0x0001,
     "One weight block alone."),
    ("ties", case_ties, 0x0001,
     "One weight block and one row set without copies, whose sums land on exact rounding ties with "
     "even and odd kept bits, positive and negative, at and beside saturation, and one step "
     "above and below a tie."),
]


def count_blocks(beats):
    headers = [Header.unpack(beat.data).kind for beat in beats if beat.user]
    return {kind: headers.count(kind) for kind in sorted(set(headers))}


def write_readme(lanes, summary):
    lines = [
        "Test cases",
        "==========",
        "",
        "The files in this folder are generated by the reference model. Do not edit them.",
        "To write them again, run this from the top of the repository::",
        "",
        f"   {COMMAND}",
        "",
        f"They were generated for ``LANES`` = {lanes}, the value in the RTL package, and must be",
        "generated again when it changes, because the filled-row blocks depend on it.",
        "",
        "Each case starts right after a ``rst_n`` reset and has three files, and a fourth where the",
        "respin differs.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Contents",
        "   * - ``ingress.hex``",
        "     - one ingress beat a line, 66 hex digits (264 bits): bits 255:0 ``tdata``, bit 256",
        "       ``tuser[0]``, bit 257 ``tlast``, bit 258 an end marker, bits 263:259 zero. The end",
        "       marker is set only on one final line after the last beat, whose other bits are zero.",
        "   * - ``egress.hex``",
        "     - the expected egress beats in order, in the same format and with the same end marker",
        "   * - ``status.hex``",
        "     - one line of 4 hex digits, the expected ``STATUS`` after the case (bit 0",
        "       ``weights_valid``, bit 2 ``block_error``, bit 3 ``rowset_dropped``). Bit 1",
        "       (``lanes_waiting``) is live, so it is zero here and must be masked. Bit 4 is",
        "       zero here too: it reads 0 in the base design, and in the respin it depends on",
        "       the host's timing, which the testbench judges at the ports.",
        "   * - ``respin/egress.hex``",
        "     - the expected egress beats of the respin, which rounds half to even, present",
        "       only where they differ from ``egress.hex``",
        "",
        "To get the expected files for another ingress file, run the model on it::",
        "",
        "   python3 model/kspace_model.py INGRESS EGRESS STATUS [--revision respin]",
        "",
        "Cases",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Case",
        "     - Ingress beats",
        "     - Egress beats",
        "     - Row sets computed",
        "     - STATUS",
        "     - Beats that differ in the respin",
        "     - Contents",
    ]
    for name, ingress, egress, computed, status, changed, text in summary:
        lines += [
            f"   * - ``{name}``",
            f"     - {ingress}",
            f"     - {egress}",
            f"     - {computed}",
            f"     - {status:04x}",
            f"     - {changed}",
            f"     - {text}",
        ]
    (CASES_DIRECTORY / "README.rst").write_text("\n".join(lines) + "\n")


def main():
    lanes = model.read_lanes()
    print(f"generate: LANES = {lanes} from {model.PACKAGE_FILE.relative_to(model.REPOSITORY)}")
    started = time.perf_counter()
    summary = []
    for name, build, expected_status, text in CASES:
        print(f"generate: case {name}")
        beats, expected_computed = build()

        engine = model.Engine(lanes)
        engine.run(beats)
        for entry in engine.log:
            print(f"  {name}: {entry}")
        computed = sum(1 for entry in engine.log if entry.startswith("row set computed"))
        if computed != expected_computed:
            raise SystemExit(f"{name}: {computed} row sets computed, {expected_computed} planned")
        if engine.status != expected_status:
            raise SystemExit(f"{name}: STATUS {engine.status:04x}, {expected_status:04x} planned")

        directory = CASES_DIRECTORY / name
        directory.mkdir(parents=True, exist_ok=True)
        model.write_beats(directory / "ingress.hex", beats)
        model.write_beats(directory / "egress.hex", engine.egress)
        model.write_status(directory / "status.hex", engine.status)

        # read the files back to check the format
        if model.read_beats(directory / "ingress.hex") != beats:
            raise SystemExit(f"{name}: ingress.hex does not read back")
        if model.read_beats(directory / "egress.hex") != engine.egress:
            raise SystemExit(f"{name}: egress.hex does not read back")

        # the respin's egress, kept only where it differs
        respin = model.Engine(lanes, "respin")
        respin.run(beats)
        if respin.status != engine.status or len(respin.egress) != len(engine.egress):
            raise SystemExit(f"{name}: the respin differs in more than filled samples")
        changed = sum(a != b for a, b in zip(respin.egress, engine.egress))
        respin_directory = directory / "respin"
        if changed:
            respin_directory.mkdir(exist_ok=True)
            model.write_beats(respin_directory / "egress.hex", respin.egress)
            if model.read_beats(respin_directory / "egress.hex") != respin.egress:
                raise SystemExit(f"{name}: respin/egress.hex does not read back")
        elif respin_directory.exists():
            (respin_directory / "egress.hex").unlink()
            respin_directory.rmdir()

        print(f"  {name}: {len(beats)} ingress beats, {len(engine.egress)} egress beats, "
              f"{computed} row sets computed, STATUS {engine.status:04x}, "
              f"egress blocks by kind {count_blocks(engine.egress)}, "
              f"{changed} beats differ in the respin")
        summary.append((name, len(beats), len(engine.egress), computed, engine.status, changed, text))

    write_readme(lanes, summary)
    total = sum(row[3] for row in summary)
    print(f"generate: {len(summary)} cases, {total} row sets computed, "
          f"{time.perf_counter() - started:.1f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
