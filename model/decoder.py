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

    def read(self, column, shift):
        relative = (shift - self.rotation[column]) % qc.Z
        return self.stored[column, (LANE + relative) % qc.Z]

    def write(self, column, shift, data):
        self.stored[column] = data
        self.rotation[column] = shift

    def natural(self):
        value = np.empty_like(self.stored)
        for column in range(qc.COLUMNS):
            value[column] = self.stored[column, (LANE - self.rotation[column]) % qc.Z]
        return value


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


def decode(schedule, llr, offset=1, iter_limit=12, min_iter=1, rotated=False, stale=None):
    # stale lists the (iteration, position, edge) reads that take a column as it
    # was before its latest write-back, as a decoder without scoreboard would
    channel = load_channel(llr)
    posterior = RotatedPosterior(channel) if rotated else PlainPosterior(channel)
    messages = [None] * len(schedule.layers)
    history = []

    for k in range(1, iter_limit + 1):
        statuses = []
        for t, layer in enumerate(schedule.layers):
            late = {j for (i, p, j) in stale if (i, p) == (k, t)} if stale else ()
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
    args = parser.parse_args(argv)

    def read_hex(name):
        return [int(v, 16) for v in (args.case / name).read_text().split()]

    table = qc.schedule_from_words(read_hex("edge_table.hex"))
    config = read_hex("config.hex")[0]
    beats = read_hex("frames.hex")[args.frame * dram.BEATS:(args.frame + 1) * dram.BEATS]
    result = decode(table, dram.beats_to_llr(beats), config & 0xF, (config >> 8) & 0xF,
                    (config >> 12) & 0xF)

    print("iteration  ok  parity met  sign changed  unsatisfied lanes by position")
    for k, record in enumerate(result.history, 1):
        counts = " ".join(f"{n:3d}" for n in record.unsatisfied)
        print(f"{k:9d}  {record.ok:d}   {record.parity_met:d}           {record.sign_changed:d}"
              f"             {counts}")
    print(f"outcome {result.outcome} after {result.iterations} iterations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
