#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# decoder.py : bit-exact layered offset min-sum reference decoder
# ---------------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import qc_code as qc  # noqa: E402
import dram  # noqa: E402

# ---------------------------------------------------------------------------
# Fixed-point formats
# ---------------------------------------------------------------------------

POSTERIOR_MAX = 127
MAGNITUDE_CLAMP = 24
RAW_MIN2_START = 127
LANE = np.arange(qc.Z)

PARTITIONS = 4
ELEMENTS = qc.Z // PARTITIONS

PASS = "pass"
FAIL = "fail"


def saturate(x):
    return np.clip(x, -POSTERIOR_MAX, POSTERIOR_MAX)


def load_channel(llr):
    llr = np.asarray(llr, dtype=np.int32).reshape(qc.COLUMNS, qc.Z)
    return np.where(llr == -8, -7, llr)


# ---------------------------------------------------------------------------
# Compressed check message
# ---------------------------------------------------------------------------

@dataclass
class Message:
    min1: np.ndarray
    min2: np.ndarray
    index: np.ndarray
    signs: np.ndarray

    def expand(self):
        edges = self.signs.shape[0]
        parity = np.bitwise_xor.reduce(self.signs, axis=0)
        negative = self.signs ^ parity[None, :]
        own = np.arange(edges)[:, None] == self.index[None, :]
        magnitude = np.where(own, self.min2[None, :], self.min1[None, :])
        return np.where(negative, -magnitude, magnitude)

    def pack(self, lane):
        word = int(self.min1[lane]) | (int(self.min2[lane]) << 7) | (int(self.index[lane]) << 14)
        for j in range(self.signs.shape[0]):
            word |= int(self.signs[j, lane]) << (19 + j)
        return word


def running_minimum(magnitude):
    # Same recurrence as the lane: strict compare, so a tie keeps the earlier edge
    min1 = magnitude[0].copy()
    min2 = np.full(qc.Z, RAW_MIN2_START)
    index = np.zeros(qc.Z, dtype=np.int32)
    for j in range(1, magnitude.shape[0]):
        x = magnitude[j]
        lower = x < min1
        second = ~lower & (x < min2)
        min2 = np.where(lower, min1, np.where(second, x, min2))
        min1 = np.where(lower, x, min1)
        index = np.where(lower, j, index)
    return min1, min2, index


def apply_offset(raw, offset):
    return np.minimum(np.maximum(raw - offset, 0), MAGNITUDE_CLAMP)


# ---------------------------------------------------------------------------
# Posterior storage
# ---------------------------------------------------------------------------

class PlainPosterior:
    def __init__(self, channel):
        self.value = channel.copy()
        self.before = channel.copy()

    def read(self, column, shift, stale=False):
        source = self.before if stale else self.value
        return source[column, (LANE + shift) % qc.Z]

    def write(self, column, shift, data):
        self.before[column] = self.value[column]
        self.value[column, (LANE + shift) % qc.Z] = data

    def natural(self):
        return self.value


class RotatedPosterior:
    # Columns stay stored at the rotation of their last write-back, as in the banks
    def __init__(self, channel):
        self.stored = channel.copy()
        self.rotation = np.zeros(qc.COLUMNS, dtype=np.int32)
        self.before = channel.copy()
        self.before_rotation = np.zeros(qc.COLUMNS, dtype=np.int32)

    def read(self, column, shift, stale=False):
        stored = self.before if stale else self.stored
        rotation = self.before_rotation if stale else self.rotation
        relative = (shift - rotation[column]) % qc.Z
        return stored[column, (LANE + relative) % qc.Z]

    def write(self, column, shift, data, positions=LANE, commit=True):
        # A pass writes only its own positions, and only the last pass of the
        # layer moves the rotation. A stale read takes the column as it was
        # before that last write-back.
        if commit:
            self.before[column] = self.stored[column]
            self.before_rotation[column] = self.rotation[column]
        self.stored[column, positions] = data[positions]
        if commit:
            self.rotation[column] = shift

    def natural(self):
        value = np.empty_like(self.stored)
        for column in range(qc.COLUMNS):
            value[column] = self.stored[column, (LANE - self.rotation[column]) % qc.Z]
        return value


# ---------------------------------------------------------------------------
# Passes
# ---------------------------------------------------------------------------

def pass_checks(lanes):
    # Lane j of partition p works on check 40p + 20h + j in pass h
    width = lanes // PARTITIONS
    return [np.array([ELEMENTS * p + width * h + j for p in range(PARTITIONS) for j in range(width)])
            for h in range(ELEMENTS // width)]


# Pass orders of a two-pass layer: the specified one, where the second pass
# reads each column before the first pass writes it back, and the order that
# design review finding S4 forbids
SECOND_READ_FIRST = "second read first"
FIRST_WRITE_FIRST = "first write first"


# ---------------------------------------------------------------------------
# Layer and iteration
# ---------------------------------------------------------------------------

@dataclass
class LayerStatus:
    ok: np.ndarray
    parity: np.ndarray
    changed: np.ndarray


def decode_layer(posterior, layer, old, offset, stale=()):
    columns = [c for c, _ in layer]
    shifts = [s for _, s in layer]
    edges = len(layer)

    read = np.stack([posterior.read(c, s, j in stale) if stale else posterior.read(c, s)
                     for j, (c, s) in enumerate(layer)])
    old_value = old.expand() if old is not None else np.zeros((edges, qc.Z), dtype=np.int32)
    extrinsic = saturate(read - old_value)

    min1, min2, index = running_minimum(np.abs(extrinsic))
    new = Message(min1=apply_offset(min1, offset), min2=apply_offset(min2, offset),
                  index=index, signs=extrinsic < 0)

    updated = saturate(extrinsic + new.expand())
    old_sign = saturate(extrinsic + old_value) < 0
    new_sign = updated < 0
    for j in range(edges):
        posterior.write(columns[j], shifts[j], updated[j])

    parity = np.bitwise_xor.reduce(new_sign, axis=0)
    changed = (new_sign != old_sign).any(axis=0)
    return new, LayerStatus(ok=~parity & ~changed, parity=parity, changed=changed)


def merge_messages(parts, passes):
    merged = Message(min1=np.zeros(qc.Z, dtype=np.int64), min2=np.zeros(qc.Z, dtype=np.int64),
                     index=np.zeros(qc.Z, dtype=np.int64), signs=np.zeros_like(parts[0].signs))
    for message, checks in zip(parts, passes):
        merged.min1[checks] = message.min1[checks]
        merged.min2[checks] = message.min2[checks]
        merged.index[checks] = message.index[checks]
        merged.signs[:, checks] = message.signs[:, checks]
    return merged


def decode_layer_passes(posterior, layer, old, offset, passes, order=SECOND_READ_FIRST, stale=()):
    # Each pass works on its own checks, and so on its own bank positions. The
    # lanes compute every check, and a pass keeps the results of its own.
    # stale holds the first pass's edges that read without the scoreboard.
    columns = [c for c, _ in layer]
    shifts = [s for _, s in layer]
    edges = len(layer)
    old_value = old.expand() if old is not None else np.zeros((edges, qc.Z), dtype=np.int32)

    def compute(read):
        extrinsic = saturate(read - old_value)
        min1, min2, index = running_minimum(np.abs(extrinsic))
        new = Message(min1=apply_offset(min1, offset), min2=apply_offset(min2, offset),
                      index=index, signs=extrinsic < 0)
        updated = saturate(extrinsic + new.expand())
        old_sign = saturate(extrinsic + old_value) < 0
        return new, updated, old_sign

    def write_back(h, updated):
        for j in range(edges):
            posterior.write(columns[j], shifts[j], updated[j], positions=passes[h],
                            commit=h == len(passes) - 1)

    results = []
    for h in range(len(passes)):
        read = np.stack([posterior.read(c, s, h == 0 and j in stale) for j, (c, s) in enumerate(layer)])
        results.append(compute(read))
        if order == FIRST_WRITE_FIRST:
            write_back(h, results[h][1])
    if order == SECOND_READ_FIRST:
        for h in range(len(passes)):
            write_back(h, results[h][1])

    new = merge_messages([r[0] for r in results], passes)
    updated = np.zeros((edges, qc.Z), dtype=results[0][1].dtype)
    old_sign = np.zeros((edges, qc.Z), dtype=bool)
    for (_, part_updated, part_old_sign), checks in zip(results, passes):
        updated[:, checks] = part_updated[:, checks]
        old_sign[:, checks] = part_old_sign[:, checks]
    new_sign = updated < 0
    parity = np.bitwise_xor.reduce(new_sign, axis=0)
    changed = (new_sign != old_sign).any(axis=0)
    return new, LayerStatus(ok=~parity & ~changed, parity=parity, changed=changed)


@dataclass
class IterationRecord:
    ok: bool
    parity_met: bool
    sign_changed: bool
    unsatisfied: list


@dataclass
class DecodeResult:
    outcome: str
    iterations: int
    channel: np.ndarray
    bits: np.ndarray
    posterior: np.ndarray
    history: list = field(default_factory=list)
    messages: list = field(default_factory=list)

    @property
    def passed(self):
        return self.outcome == PASS


def decode(schedule, llr, offset=1, iter_limit=12, min_iter=1, rotated=False, stale=None, lanes=qc.Z,
           order=SECOND_READ_FIRST):
    # stale lists the (iteration, position, edge) reads that take a column as it
    # was before its latest write-back, as a decoder without scoreboard would.
    # Below 160 lanes a layer takes several passes over rotated storage, as in
    # the banks, and order says how the passes meet at a column.
    channel = load_channel(llr)
    passes = pass_checks(lanes)
    posterior = RotatedPosterior(channel) if rotated or len(passes) > 1 else PlainPosterior(channel)
    messages = [None] * len(schedule.layers)
    history = []

    for k in range(1, iter_limit + 1):
        statuses = []
        for t, layer in enumerate(schedule.layers):
            late = {j for (i, p, j) in stale if (i, p) == (k, t)} if stale else ()
            if len(passes) > 1:
                messages[t], status = decode_layer_passes(posterior, layer, messages[t], offset, passes,
                                                          order, late)
            else:
                messages[t], status = decode_layer(posterior, layer, messages[t], offset, late)
            statuses.append(status)

        record = IterationRecord(ok=all(s.ok.all() for s in statuses),
                                 parity_met=not any(s.parity.any() for s in statuses),
                                 sign_changed=any(s.changed.any() for s in statuses),
                                 unsatisfied=[int((~s.ok).sum()) for s in statuses])
        history.append(record)

        if k >= min_iter and record.ok:
            outcome = PASS
        elif k == iter_limit:
            outcome = FAIL
        else:
            continue
        value = posterior.natural()
        return DecodeResult(outcome=outcome, iterations=k, channel=channel,
                            bits=(value < 0).astype(np.uint8), posterior=value,
                            history=history, messages=messages)
    raise ValueError("iteration limit must be at least 1")


# ---------------------------------------------------------------------------
# Case frame trace
# ---------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="decode one frame of a testbench case")
    parser.add_argument("case", type=Path)
    parser.add_argument("frame", type=int)
    parser.add_argument("--lanes", type=int, choices=[160, 80], default=160)
    args = parser.parse_args(argv)

    def read_hex(name):
        return [int(v, 16) for v in (args.case / name).read_text().split()]

    table = qc.schedule_from_words(read_hex("edge_table.hex"))
    config = read_hex("config.hex")[0]
    beats = read_hex("frames.hex")[args.frame * dram.BEATS:(args.frame + 1) * dram.BEATS]
    result = decode(table, dram.beats_to_llr(beats), config & 0xF, (config >> 8) & 0xF,
                    (config >> 12) & 0xF, lanes=args.lanes)

    print("iteration  ok  parity met  sign changed  unsatisfied lanes by position")
    for k, record in enumerate(result.history, 1):
        counts = " ".join(f"{n:3d}" for n in record.unsatisfied)
        print(f"{k:9d}  {record.ok:d}   {record.parity_met:d}           {record.sign_changed:d}"
              f"             {counts}")
    print(f"outcome {result.outcome} after {result.iterations} iterations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
