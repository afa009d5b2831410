# K-space engine reference model

import argparse
import re
import sys
from dataclasses import dataclass
from pathlib import Path

import numpy as np

REPOSITORY = Path(__file__).resolve().parent.parent
PACKAGE_FILE = REPOSITORY / "rtl" / "lib" / "kspace_pkg.sv"

COLUMNS = 256
COILS = 16
CHANNELS = 32
ROWS = 2
KERNEL = 5
SAMPLES_PER_BEAT = 8
WEIGHT_BEATS = 640
ROWSET_BEATS = 2048
ROW_BEATS = 512

KIND_WEIGHTS = 1
KIND_ROWSET = 2
KIND_ACQUIRED = 3
KIND_FILLED = 4

ACCUMULATOR_BITS = 40
FRACTION_BITS = 15
SAMPLE_MIN = -32768
SAMPLE_MAX = 32767

WEIGHTS_VALID = 1 << 0
BLOCK_ERROR = 1 << 2
ROWSET_DROPPED = 1 << 3
LANES_STARVED = 1 << 4

# The base design rounds half up. The respin rounds half to even and adds
# STATUS bit 4.
REVISIONS = ("base", "respin")

END_MARKER = 1 << 258


def read_lanes(path=PACKAGE_FILE):
    text = Path(path).read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    if match is None:
        raise ValueError(f"no LANES parameter in {path}")
    return check_lanes(int(match.group(1)))


def check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision!r} is not one of {', '.join(REVISIONS)}")
    return revision


def check_lanes(lanes):
    if not 2 <= lanes <= 6:
        raise ValueError(f"LANES = {lanes} is outside 2 to 6")
    return lanes


def groups(lanes):
    return -(-COLUMNS // lanes)


@dataclass(frozen=True)
class Beat:
    data: int
    user: int = 0
    last: int = 0


# Samples and headers

def pack_samples(samples):
    data = 0
    for index, (i, q) in enumerate(samples):
        data |= ((int(i) & 0xFFFF) | ((int(q) & 0xFFFF) << 16)) << (32 * index)
    return data


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def unpack_samples(data):
    return [(signed16(data >> (32 * s)), signed16(data >> (32 * s + 16)))
            for s in range(SAMPLES_PER_BEAT)]


@dataclass(frozen=True)
class Header:
    kind: int
    copy_a: int = 0
    copy_b: int = 0
    exponent: int = 0
    row: int = 0
    row_a: int = 0
    row_b: int = 0

    def pack(self):
        return ((self.kind & 0xF)
                | (self.copy_a & 1) << 4
                | (self.copy_b & 1) << 5
                | (self.exponent & 0xFF) << 8
                | (self.row & 0xFF) << 16
                | (self.row_a & 0xFF) << 24
                | (self.row_b & 0xFF) << 32)

    @classmethod
    def unpack(cls, data):
        return cls(kind=data & 0xF,
                   copy_a=(data >> 4) & 1,
                   copy_b=(data >> 5) & 1,
                   exponent=(data >> 8) & 0xFF,
                   row=(data >> 16) & 0xFF,
                   row_a=(data >> 24) & 0xFF,
                   row_b=(data >> 32) & 0xFF)


# Bits of an ingress header that the engine ignores, by kind
IGNORED_BITS = {
    KIND_WEIGHTS: ((1 << 256) - 1) & ~0xF & ~(0xFF << 8),
    KIND_ROWSET: ((1 << 256) - 1) & ~((1 << 40) - 1) | (0x3 << 6),
}


# Block payloads

def weight_payload(weights):
    """Payload beats of a weight block, weights indexed [tc, r, ch, k, part]."""
    flat = np.asarray(weights).reshape(-1, 2)
    return [pack_samples(flat[8 * b:8 * b + 8]) for b in range(WEIGHT_BEATS)]


def rowset_payload(rows):
    """Payload beats of a row set, rows indexed [slot, coil, column, part]."""
    rows = np.asarray(rows)
    beats = []
    for n in range(ROWSET_BEATS):
        coil = n % COILS
        base = 8 * ((n // COILS) % 32)
        slot = n // ROW_BEATS
        beats.append(pack_samples(rows[slot, coil, base:base + 8]))
    return beats


def weights_from_payload(payload):
    flat = [sample for data in payload for sample in unpack_samples(data)]
    return np.array(flat, dtype=np.int64).reshape(COILS, ROWS, CHANNELS, KERNEL, 2)


def rows_from_payload(payload):
    rows = np.zeros((4, COILS, COLUMNS, 2), dtype=np.int64)
    for n, data in enumerate(payload):
        coil = n % COILS
        base = 8 * ((n // COILS) % 32)
        slot = n // ROW_BEATS
        rows[slot, coil, base:base + 8] = unpack_samples(data)
    return rows


def block(header_data, payload, last_at=None, user_on_header=1):
    """Header beat and payload beats, tlast on payload beat last_at (1-based, 0 for the header)."""
    if last_at is None:
        last_at = len(payload)
    beats = [Beat(header_data, user_on_header, int(last_at == 0))]
    for n, data in enumerate(payload[:last_at], start=1):
        beats.append(Beat(data, 0, int(n == last_at)))
    return beats


# Computation

def window_channels(rows):
    """Window samples [r, ch, p + 2, part] for positions p from -2 to 257."""
    rows = np.asarray(rows, dtype=np.int64)
    window = np.zeros((ROWS, CHANNELS, COLUMNS + 4, 2), dtype=np.int64)
    window[:, :COILS, 2:COLUMNS + 2, :] = rows[0:2]

    # reflect and conjugate mirror columns 255 down to 1 into positions 1 to 255
    mirror = rows[2:4, :, COLUMNS - 1:0:-1, :]
    window[:, COILS:, 3:COLUMNS + 2, 0] = mirror[..., 0]
    window[:, COILS:, 3:COLUMNS + 2, 1] = np.minimum(-mirror[..., 1], SAMPLE_MAX)
    return window


def accumulate(window, weights):
    """Exact sums a[tc, x, part] before the 40-bit wrap."""
    weights = np.asarray(weights, dtype=np.int64)
    total_i = np.zeros((COILS, COLUMNS), dtype=np.int64)
    total_q = np.zeros((COILS, COLUMNS), dtype=np.int64)
    for k in range(KERNEL):
        samples = window[:, :, k:k + COLUMNS, :].reshape(ROWS * CHANNELS, COLUMNS, 2)
        kernel = weights[:, :, :, k, :].reshape(COILS, ROWS * CHANNELS, 2)
        total_i += kernel[..., 0] @ samples[..., 0] - kernel[..., 1] @ samples[..., 1]
        total_q += kernel[..., 0] @ samples[..., 1] + kernel[..., 1] @ samples[..., 0]
    return np.stack([total_i, total_q], axis=-1)


def wrap(sums):
    half = 1 << (ACCUMULATOR_BITS - 1)
    return ((np.asarray(sums, dtype=np.int64) + half) & ((1 << ACCUMULATOR_BITS) - 1)) - half


def round_saturate(sums, revision="base"):
    # The round-up bit is added to bits 39 to 15 without a wrap. In the base
    # design it is bit 14, as in floor(a / 2^15 + 1/2). In the respin it is
    # bit 14 and (bit 15 or the OR of bits 13 to 0), so exact ties go to the
    # even result.
    wrapped = wrap(sums)
    kept = wrapped >> FRACTION_BITS
    half = (wrapped >> (FRACTION_BITS - 1)) & 1
    if check_revision(revision) == "base":
        round_up = half
    else:
        sticky = (wrapped & ((1 << (FRACTION_BITS - 1)) - 1)) != 0
        round_up = half & ((kept & 1) | sticky)
    return np.clip(kept + round_up, SAMPLE_MIN, SAMPLE_MAX)


def fill_rows(rows, weights, revision="base"):
    """Filled samples [tc, x, part] of all target coils."""
    return round_saturate(accumulate(window_channels(rows), weights), revision)


# Egress blocks

def filled_block(results, header, lanes):
    beats = [Beat(header.pack(), 1, 0)]
    count = groups(lanes)
    for group in range(count):
        first = group * lanes
        for local in range(4):
            for partition in range(4):
                target = 4 * partition + local
                samples = [tuple(results[target, first + j]) if first + j < COLUMNS else (0, 0)
                           for j in range(lanes)]
                last = int(group == count - 1 and local == 3 and partition == 3)
                beats.append(Beat(pack_samples(samples), 0, last))
    return beats


# Stream behaviour

class Engine:
    def __init__(self, lanes=None, revision="base"):
        self.lanes = read_lanes() if lanes is None else check_lanes(lanes)
        self.revision = check_revision(revision)
        self.reset()

    def reset(self):
        self.weights_valid = False
        self.block_error = False
        self.rowset_dropped = False
        self.lanes_starved = False
        self.weights = None
        self.weight_exponent = 0
        self.discarding = True
        self.block = None
        self.egress = []
        self.log = []

    @property
    def status(self):
        return ((WEIGHTS_VALID if self.weights_valid else 0)
                | (BLOCK_ERROR if self.block_error else 0)
                | (ROWSET_DROPPED if self.rowset_dropped else 0)
                | (LANES_STARVED if self.lanes_starved else 0))

    # The model has no cycles, so it sets bit 4 only when told of a host gap:
    # a cycle in which the engine was ready and the host offered no beat. The
    # engine is never ready while the lanes compute or a loaded row set waits,
    # so a gap needs no test of the lanes. A clear that meets a gap is a
    # clear, then a gap.
    def host_gap(self):
        if self.revision == "respin":
            self.lanes_starved = True

    def write_status(self, data):
        if data & BLOCK_ERROR:
            self.block_error = False
        if data & ROWSET_DROPPED:
            self.rowset_dropped = False
        if data & LANES_STARVED:
            self.lanes_starved = False

    def run(self, beats):
        for beat in beats:
            self.take(beat)
        return self.egress

    def take(self, beat):
        if self.block is None:
            if self.discarding and not beat.user:
                return
            self.discarding = False
            self.open(beat)
        else:
            self.payload(beat)
        if beat.last:
            self.close()
            self.block = None

    def open(self, beat):
        header = Header.unpack(beat.data)
        if not beat.user:
            self.block = {"kind": "malformed", "reason": "header without tuser", "count": 0}
        elif header.kind == KIND_WEIGHTS:
            self.weights_valid = False
            self.block = {"kind": "weights", "header": header, "count": 0, "payload": []}
        elif header.kind == KIND_ROWSET:
            self.block = {"kind": "rowset", "header": header, "count": 0, "payload": [],
                          "weights_ok": self.weights_valid,
                          "copy": (header.copy_a and self.weights_valid,
                                   header.copy_b and self.weights_valid)}
        else:
            self.block = {"kind": "malformed", "reason": f"unknown kind {header.kind}", "count": 0}

    def payload(self, beat):
        block = self.block
        index = block["count"]
        block["count"] += 1
        if block["kind"] == "weights" and index < WEIGHT_BEATS:
            block["payload"].append(beat.data)
        elif block["kind"] == "rowset" and index < ROWSET_BEATS:
            block["payload"].append(beat.data)
            self.copy(beat, index)

    def copy(self, beat, index):
        block = self.block
        slot = index // ROW_BEATS
        if slot > 1 or not block["copy"][slot]:
            return
        header = block["header"]
        if index % ROW_BEATS == 0:
            row = header.row_a if slot == 0 else header.row_b
            acquired = Header(KIND_ACQUIRED, exponent=header.exponent, row=row)
            self.egress.append(Beat(acquired.pack(), 1, 0))
        last = int(bool(beat.last) or index % ROW_BEATS == ROW_BEATS - 1)
        self.egress.append(Beat(beat.data, 0, last))

    def close(self):
        block = self.block
        kind = block["kind"]
        count = block["count"]
        if kind == "malformed":
            self.block_error = True
            self.log.append(f"malformed block ({block['reason']}), {count} payload beats")
        elif kind == "weights":
            if count == WEIGHT_BEATS:
                self.weights = weights_from_payload(block["payload"])
                self.weight_exponent = block["header"].exponent
                self.weights_valid = True
                self.log.append("weight block taken")
            else:
                self.block_error = True
                self.log.append(f"weight block with {count} payload beats")
        elif count != ROWSET_BEATS:
            self.block_error = True
            self.log.append(f"row set with {count} payload beats, discarded")
        elif not block["weights_ok"]:
            self.rowset_dropped = True
            self.log.append("row set without valid weights, dropped")
        else:
            self.compute(block)

    def compute(self, block):
        header = block["header"]
        rows = rows_from_payload(block["payload"])
        results = fill_rows(rows, self.weights, self.revision)
        exponent = (header.exponent + self.weight_exponent) & 0xFF
        filled = Header(KIND_FILLED, exponent=exponent, row=header.row)
        self.egress.extend(filled_block(results, filled, self.lanes))
        self.log.append(f"row set computed, target row {header.row}")


# Case files

def beat_line(beat):
    value = beat.data | (beat.user & 1) << 256 | (beat.last & 1) << 257
    return f"{value:066x}"


def write_beats(path, beats):
    lines = [beat_line(beat) for beat in beats]
    lines.append(f"{END_MARKER:066x}")
    Path(path).write_text("\n".join(lines) + "\n")


def read_beats(path):
    beats = []
    ended = False
    for number, line in enumerate(Path(path).read_text().split(), start=1):
        if ended:
            raise ValueError(f"{path}:{number}: line after the end marker")
        value = int(line, 16)
        if len(line) != 66 or value >> 259:
            raise ValueError(f"{path}:{number}: not a 264-bit beat line")
        if value & END_MARKER:
            if value != END_MARKER:
                raise ValueError(f"{path}:{number}: end marker with other bits set")
            ended = True
            continue
        beats.append(Beat(value & ((1 << 256) - 1), (value >> 256) & 1, (value >> 257) & 1))
    if not ended:
        raise ValueError(f"{path}: no end marker")
    return beats


def write_status(path, status):
    Path(path).write_text(f"{status:04x}\n")


def main():
    parser = argparse.ArgumentParser(description="Run the reference model on an ingress file.")
    parser.add_argument("ingress")
    parser.add_argument("egress")
    parser.add_argument("status")
    parser.add_argument("--lanes", type=int, help="lanes per partition (default: the RTL package)")
    parser.add_argument("--revision", choices=REVISIONS, default="base",
                        help="base (round half up) or respin (round half to even)")
    arguments = parser.parse_args()

    engine = Engine(arguments.lanes, arguments.revision)
    beats = read_beats(arguments.ingress)
    print(f"model: {len(beats)} ingress beats, LANES = {engine.lanes}, revision {engine.revision}")
    engine.run(beats)
    for entry in engine.log:
        print(f"model: {entry}")
    write_beats(arguments.egress, engine.egress)
    write_status(arguments.status, engine.status)
    print(f"model: {len(engine.egress)} egress beats, STATUS {engine.status:04x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
