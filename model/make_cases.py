#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# make_cases.py : writes the testbench cases under tests/cases
# ---------------------------------------------------------------------------

import argparse
import shutil
import sys
from contextlib import contextmanager
from dataclasses import dataclass
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import qc_code as qc  # noqa: E402
import decoder  # noqa: E402
import dram  # noqa: E402
from schedule import decode_cycles, simulate, stale_reads, write_edge_table  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/make_cases.py"

WRITTEN = 0
DECODE_FAILURE = 1
BAD_TARGET = 2
WRONG_LENGTH = 3

SEARCH_LIMIT = 200
LANE_COUNTS = (160, 80)


# ---------------------------------------------------------------------------
# Decoder configuration
# ---------------------------------------------------------------------------

@dataclass
class Config:
    offset: int = 1
    iter_limit: int = 12
    min_iter: int = 1

    def register(self):
        return self.offset | (self.iter_limit << 8) | (self.min_iter << 12)


# ---------------------------------------------------------------------------
# Frames
# ---------------------------------------------------------------------------

@dataclass
class Frame:
    llr: np.ndarray
    length: int
    outcome: int
    iterations: int
    target: int
    image: list


def expected(result, row_count=dram.DEFAULT_ROW_COUNT):
    if not result.passed:
        return DECODE_FAILURE, 0, [0] * dram.IMAGE_WORDS
    header, image = dram.split_info(result.bits[:qc.INFO_COLUMNS])
    target = dram.header_target(header)
    if not dram.target_ok(target, row_count):
        return BAD_TARGET, 0, [0] * dram.IMAGE_WORDS
    return WRITTEN, target, image


def search_frame(code, schedule, rng, config, target, ebn0=None, accept=lambda result: True, lanes=qc.Z):
    sigma = None if ebn0 is None else dram.noise_sigma(ebn0)
    for _ in range(SEARCH_LIMIT):
        header = dram.header_with_target(target, dram.random_bytes(rng, dram.HEADER_BYTES))
        image = dram.random_words(rng, dram.IMAGE_WORDS)
        word = qc.encode(code, dram.info_bits(header, image))
        llr = dram.clean_llr(word) if sigma is None else dram.awgn_llr(word, sigma, rng)
        result = decoder.decode(schedule, llr, config.offset, config.iter_limit, config.min_iter, lanes=lanes)
        if result.passed and (result.bits[:qc.INFO_COLUMNS] != word[:qc.INFO_COLUMNS]).any():
            continue
        if accept(result):
            outcome, written_target, written_image = expected(result)
            return Frame(llr=llr, length=dram.BEATS, outcome=outcome, iterations=result.iterations,
                         target=written_target, image=written_image)
    raise RuntimeError(f"no frame found at {ebn0} dB")


def wrong_length(code, schedule, rng, config, length):
    frame = search_frame(code, schedule, rng, config, good_target(rng))
    return Frame(llr=frame.llr, length=length, outcome=WRONG_LENGTH, iterations=0, target=0,
                 image=[0] * dram.IMAGE_WORDS)


def good_target(rng):
    return dram.make_target(rank=rng.randrange(2), bank_group=rng.randrange(4),
                            bank=rng.randrange(4), row=rng.randrange(dram.DEFAULT_ROW_COUNT),
                            column=rng.randrange(4) << 8)


def stops_at(iterations):
    return lambda result: result.passed and result.iterations == iterations


def differs(result, other):
    return other.iterations != result.iterations or other.outcome != result.outcome \
        or (other.bits != result.bits).any()


def exposes_missing_scoreboard(schedule, config, lanes=qc.Z):
    # Accept only frames whose outcome, iteration count or bits change when
    # reads of a pending column take the stale word
    stale = stale_reads(schedule, config.iter_limit, lanes)

    def accept(result):
        return differs(result, decoder.decode(schedule, result.channel, config.offset, config.iter_limit,
                                              config.min_iter, stale=stale, lanes=lanes))
    return accept


def exposes_pass_order(schedule, config):
    # Accept only frames that decode differently at 80 lanes when the first
    # pass writes a column back before the second pass has read it
    def accept(result):
        return differs(result, decoder.decode(schedule, result.channel, config.offset, config.iter_limit,
                                              config.min_iter, lanes=80, order=decoder.FIRST_WRITE_FIRST))
    return accept


def decode_stalls(schedule, reference, lanes):
    # Cycles by which the table's DECODE_CYCLES exceed those of the stall-free
    # primary table, for a frame's first iteration and for each later one
    own = [decode_cycles(schedule, k, lanes) for k in (1, 2)]
    plain = [decode_cycles(reference, k, lanes) for k in (1, 2)]
    stalls = [own[0] - plain[0], own[1] - own[0] - (plain[1] - plain[0])]
    if min(stalls) < 0:
        raise RuntimeError(f"table {schedule.name} decodes faster than the primary table at {lanes} lanes")
    return stalls


def stop_places(schedule, lanes=80):
    # Phase-1 reads of each pass of layer 0 issued when the stop is decided
    return simulate(schedule, lanes=lanes).stops[0][1]


def parity_met_with_sign_change(result):
    return any(h.parity_met and h.sign_changed for h in result.history[:-1])


# ---------------------------------------------------------------------------
# Single-lane faults
# ---------------------------------------------------------------------------
# Random frames converge with so wide a margin that one lane's wrong message
# or status changes nothing the bench sees. These frames start from a clean
# codeword with a few planted weak or wrong values, and are kept only when a
# decoder with the fault in one lane runs a different number of iterations.

@contextmanager
def replaced(name, function):
    original = getattr(decoder, name)
    setattr(decoder, name, function)
    try:
        yield
    finally:
        setattr(decoder, name, original)


def min2_frozen(lane):
    # The lane's second minimum moves only when a new first minimum arrives
    original = decoder.running_minimum

    def running_minimum(magnitude):
        min1, min2, index = original(magnitude)
        lowest = magnitude[0, lane]
        second = decoder.RAW_MIN2_START
        for x in magnitude[1:, lane]:
            if x < lowest:
                lowest, second = x, lowest
        min2 = min2.copy()
        min2[lane] = second
        return min1, min2, index
    return "running_minimum", running_minimum


def change_ignored(lane):
    original = decoder.decode_layer

    def decode_layer(*args, **kwargs):
        new, status = original(*args, **kwargs)
        changed = status.changed.copy()
        changed[lane] = False
        return new, decoder.LayerStatus(ok=~status.parity & ~changed, parity=status.parity,
                                        changed=changed)
    return "decode_layer", decode_layer


def load_code_moved(lane, code):
    # The lane replaces this code by -7 instead of -8
    original = decoder.load_channel

    def load_channel(llr):
        raw = np.asarray(llr, dtype=np.int32).reshape(qc.COLUMNS, qc.Z)
        value = original(llr).copy()
        value[:, lane] = np.where(raw[:, lane] == code, -7, raw[:, lane])
        return value
    return "load_channel", load_channel


def load_raw(lane):
    # The lane keeps -8 instead of reading it as -7
    original = decoder.load_channel

    def load_channel(llr):
        raw = np.asarray(llr, dtype=np.int32).reshape(qc.COLUMNS, qc.Z)
        value = original(llr).copy()
        value[:, lane] = raw[:, lane]
        return value
    return "load_channel", load_channel


def min2_bit0_dropped(lane):
    # A new first minimum hands the old one to min2 with bit 0 cleared
    def running_minimum(magnitude):
        min1 = magnitude[0].copy()
        min2 = np.full(qc.Z, decoder.RAW_MIN2_START)
        index = np.zeros(qc.Z, dtype=np.int32)
        for j in range(1, magnitude.shape[0]):
            x = magnitude[j]
            lower = x < min1
            second = ~lower & (x < min2)
            handed = min1.copy()
            handed[lane] &= ~1
            min2 = np.where(lower, handed, np.where(second, x, min2))
            min1 = np.where(lower, x, min1)
            index = np.where(lower, j, index)
        return min1, min2, index
    return "running_minimum", running_minimum


def lane_expand(old, lane, magnitude_of):
    parity = np.bitwise_xor.reduce(old.signs[:, lane])
    negative = old.signs[:, lane] ^ parity
    magnitude = np.array([magnitude_of(j, int(old.min1[lane]), int(old.min2[lane]), int(old.index[lane]))
                          for j in range(old.signs.shape[0])])
    return np.where(negative, -magnitude, magnitude)


def old_message_misread(lane, phase1=None, prior=None):
    # The lane expands its old message with its own magnitude rule, in the
    # phase-1 subtraction (phase1) or in the decision before the layer (prior).
    # Both rules take (edge, min1, min2, index) and return the magnitude.
    def decode_layer(posterior, layer, old, offset, stale=()):
        columns = [c for c, _ in layer]
        shifts = [s for _, s in layer]
        edges = len(layer)

        read = np.stack([posterior.read(c, s, j in stale) if stale else posterior.read(c, s)
                         for j, (c, s) in enumerate(layer)])
        old_value = old.expand() if old is not None else np.zeros((edges, qc.Z), dtype=np.int32)
        subtracted = old_value.copy()
        decided = old_value.copy()
        if old is not None and phase1 is not None:
            subtracted[:, lane] = lane_expand(old, lane, phase1)
        if old is not None and prior is not None:
            decided[:, lane] = lane_expand(old, lane, prior)
        extrinsic = decoder.saturate(read - subtracted)

        min1, min2, index = decoder.running_minimum(np.abs(extrinsic))
        new = decoder.Message(min1=decoder.apply_offset(min1, offset),
                              min2=decoder.apply_offset(min2, offset), index=index,
                              signs=extrinsic < 0)

        updated = decoder.saturate(extrinsic + new.expand())
        old_sign = decoder.saturate(extrinsic + decided) < 0
        new_sign = updated < 0
        for j in range(edges):
            posterior.write(columns[j], shifts[j], updated[j])

        parity = np.bitwise_xor.reduce(new_sign, axis=0)
        changed = (new_sign != old_sign).any(axis=0)
        return new, decoder.LayerStatus(ok=~parity & ~changed, parity=parity, changed=changed)
    return "decode_layer", decode_layer


def edge_bit3_flipped(lane):
    # Phase 1 gives min2 to the edge whose position differs from the index in bit 3
    return old_message_misread(lane, phase1=lambda j, min1, min2, index: min2 if j ^ 8 == index else min1)


def prior_min2_bit1_dropped(lane):
    # The decision before the layer adds back min2 with bit 1 cleared
    return old_message_misread(lane, prior=lambda j, min1, min2, index: min2 & ~2 if j == index else min1)


def lane_variable(schedule, layer, edge, lane):
    column, shift = schedule.layers[layer][edge]
    return column, (lane + shift) % qc.Z


def plant(llr, word, column, variable, value):
    # value is for a 0 bit, and a 1 bit takes it negated
    llr[column, variable] = value if word[column, variable] == 0 else -value


def late_correction(schedule, lane):
    # One weak wrong value, corrected in its column's first layer by the
    # lane's check, so that only the lane sees a sign change in iteration 1
    first_edges = []
    for column in range(qc.COLUMNS):
        layer = next(t for t, edges in enumerate(schedule.layers) if any(c == column for c, _ in edges))
        edge = next(j for j, (c, _) in enumerate(schedule.layers[layer]) if c == column)
        if 2 <= edge < qc.ROW_DEGREE - 2:
            first_edges.append((layer, edge))

    def build(rng, word, llr):
        layer, edge = rng.choice(first_edges)
        plant(llr, word, *lane_variable(schedule, layer, edge, lane), -rng.choice([1, 2, 3]))
    return build


def shadowed_minimum(schedule, lane):
    # In several of the lane's checks the first edge has the smallest
    # magnitude, a later edge the same or the next, and a third is wrong
    def build(rng, word, llr):
        for layer in rng.sample(range(qc.ROWS), rng.choice([8, 10, 12])):
            second, wrong = rng.sample(range(1, qc.ROW_DEGREE), 2)
            plant(llr, word, *lane_variable(schedule, layer, 0, lane), 1)
            plant(llr, word, *lane_variable(schedule, layer, second, lane), rng.choice([1, 2]))
            plant(llr, word, *lane_variable(schedule, layer, wrong, lane), -rng.choice([4, 5, 6, 7]))
    return build


def scattered_code(lanes, code, share=0.1):
    # The code on a share of the 0 bits held by the lanes
    def build(rng, word, llr):
        for column in range(qc.COLUMNS):
            for variable in lanes:
                if word[column, variable] == 0 and rng.random() < share:
                    llr[column, variable] = code
    return build


def strong_code(lanes, code, share):
    # The code on every 1 bit held by the lanes and on a share of their 0 bits
    def build(rng, word, llr):
        for column in range(qc.COLUMNS):
            for variable in lanes:
                if word[column, variable] == 1 or rng.random() < share:
                    llr[column, variable] = code
    return build


def weak_values(schedule, lane):
    # Two or three weak values, right or wrong, in each of several of the
    # lane's checks
    def build(rng, word, llr):
        for layer in rng.sample(range(qc.ROWS), rng.choice([6, 8, 10])):
            for edge in rng.sample(range(qc.ROW_DEGREE), rng.choice([2, 3])):
                plant(llr, word, *lane_variable(schedule, layer, edge, lane),
                      rng.choice([-3, -2, -1, 1, 2, 3]))
    return build


def partition_code_moved(partition, code):
    # Every element that the partition loads replaces this code by -7 instead of -8
    lanes = range(decoder.ELEMENTS * partition, decoder.ELEMENTS * (partition + 1))
    original = decoder.load_channel

    def load_channel(llr):
        raw = np.asarray(llr, dtype=np.int32).reshape(qc.COLUMNS, qc.Z)
        value = original(llr).copy()
        for lane in lanes:
            value[:, lane] = np.where(raw[:, lane] == code, -7, raw[:, lane])
        return value
    return "load_channel", load_channel


def changes(schedule, llr, config, result, fault, lanes=qc.Z):
    with replaced(*fault):
        faulty = decoder.decode(schedule, llr, config.offset, config.iter_limit, config.min_iter, lanes=lanes)
    return faulty.iterations != result.iterations or faulty.outcome != result.outcome


def planted_frame(code, schedule, rng, config, target, build, faults, most_iterations, needed=None, lanes=qc.Z):
    # Keep a frame that at least needed of the faults (all by default) change
    needed = len(faults) if needed is None else needed
    for _ in range(SEARCH_LIMIT):
        header = dram.header_with_target(target, dram.random_bytes(rng, dram.HEADER_BYTES))
        image = dram.random_words(rng, dram.IMAGE_WORDS)
        word = qc.encode(code, dram.info_bits(header, image))
        llr = dram.clean_llr(word)
        build(rng, word, llr)
        result = decoder.decode(schedule, llr, config.offset, config.iter_limit, config.min_iter, lanes=lanes)
        if not result.passed or result.iterations > most_iterations \
                or (result.bits[:qc.INFO_COLUMNS] != word[:qc.INFO_COLUMNS]).any():
            continue
        missed = 0
        for fault in faults:
            missed += not changes(schedule, llr, config, result, fault, lanes)
            if missed > len(faults) - needed:
                break
        if missed > len(faults) - needed:
            continue
        outcome, written_target, written_image = expected(result)
        return Frame(llr=llr, length=dram.BEATS, outcome=outcome, iterations=result.iterations,
                     target=written_target, image=written_image)
    raise RuntimeError("no frame found that the faults change")


def covering_frames(code, schedule, rng, config, build, faults, most_iterations, wanted, each, lanes=qc.Z):
    # Frames that each add at least each faults that change it, kept until
    # wanted of the faults change one frame or another
    frames = []
    seen = set()
    for _ in range(SEARCH_LIMIT):
        frame = planted_frame(code, schedule, rng, config, good_target(rng), build, [], most_iterations,
                              lanes=lanes)
        result = decoder.decode(schedule, frame.llr, config.offset, config.iter_limit, config.min_iter, lanes=lanes)
        new = {k for k, fault in enumerate(faults) if k not in seen
               and changes(schedule, frame.llr, config, result, fault, lanes)}
        if len(new) < each:
            continue
        frames.append(frame)
        seen |= new
        if len(seen) >= wanted:
            return frames
    raise RuntimeError(f"faults seen by the frames: {len(seen)} of {wanted}")


# ---------------------------------------------------------------------------
# Case output
# ---------------------------------------------------------------------------

def write_case(root, name, schedule, config, frames, description, stalls):
    folder = root / name
    folder.mkdir(parents=True)
    write_edge_table(schedule, folder / "edge_table.hex")

    def lines(path, values, width):
        (folder / path).write_text("".join(f"{v:0{width}x}\n" for v in values))

    lines("config.hex", [config.register()], 8)
    lines("count.hex", [len(frames)], 4)
    lines("lengths.hex", [f.length for f in frames], 4)
    lines("outcome.hex", [f.outcome | (f.iterations << 8) | (seq << 16) for seq, f in enumerate(frames)], 8)
    lines("target.hex", [f.target for f in frames], 16)
    lines("image.hex", [w for f in frames for w in f.image], 16)
    lines("frames.hex", [b for f in frames for b in dram.ingest_beats(f.llr)], 16)
    lines("stalls.hex", stalls, 4)
    (folder / "README").write_text(f"{description} Generated by model/make_cases.py ({COMMAND}).\n")


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def build_cases(code):
    primary = qc.primary_schedule(code)
    hazard = qc.hazard_schedule(code)
    cases = []

    # workload
    rng = dram.generator(101)
    config = Config(min_iter=4)
    frames = [search_frame(code, primary, rng, config, good_target(rng), 8.0, stops_at(4))
              for _ in range(4)]
    cases.append(("workload", primary, config, frames,
                  "Sustained run at four iterations a frame."))

    # converge
    rng = dram.generator(102)
    config = Config()
    frames = [search_frame(code, primary, rng, config, good_target(rng), None, stops_at(1)),
              search_frame(code, primary, rng, config, good_target(rng), 8.0, stops_at(2)),
              search_frame(code, primary, rng, config, good_target(rng), 7.0,
                           lambda r: stops_at(3)(r) and parity_met_with_sign_change(r)),
              search_frame(code, primary, rng, config, good_target(rng), 6.0, stops_at(4)),
              planted_frame(code, primary, rng, config, good_target(rng),
                            late_correction(primary, 63), [change_ignored(63)], 2),
              planted_frame(code, primary, rng, config, good_target(rng),
                            shadowed_minimum(primary, 43), [min2_frozen(43)], 3),
              planted_frame(code, primary, rng, config, good_target(rng),
                            scattered_code(range(120, qc.Z), -4),
                            [load_code_moved(lane, -4) for lane in range(120, qc.Z)], 5, 36),
              planted_frame(code, primary, rng, config, good_target(rng),
                            weak_values(primary, 3), [edge_bit3_flipped(3)], 3),
              planted_frame(code, primary, rng, config, good_target(rng),
                            weak_values(primary, 32), [min2_bit0_dropped(32)], 3),
              planted_frame(code, primary, rng, config, good_target(rng),
                            weak_values(primary, 31), [prior_min2_bit1_dropped(31)], 3),
              planted_frame(code, primary, rng, config, good_target(rng),
                            late_correction(primary, 38), [change_ignored(38)], 2)]
    cases.append(("converge", primary, config, frames,
                  "Frames that stop after 1, 2, 3 and 4 iterations. The third meets every "
                  "parity in an earlier iteration while a sign still changes. The next three "
                  "run a different number of iterations if lane 63 misses a sign change, if "
                  "lane 43 keeps a stale second minimum, or if any one of at least 36 of "
                  "lanes 120 to 159 loads -4 as -7. The three after them run a different "
                  "number of iterations if lane 3 takes min2 for the wrong edge in phase 1, "
                  "if lane 32 clears bit 0 of the min1 it hands to min2, or if lane 31 "
                  "clears bit 1 of min2 in its decision before the layer. The last stops "
                  "an iteration early if lane 38 misses a sign change."))

    # fail_limit
    rng = dram.generator(103)
    config = Config()
    frames = [search_frame(code, primary, rng, config, good_target(rng), 8.0, stops_at(2)),
              search_frame(code, primary, rng, config, good_target(rng), 3.0,
                           lambda r: not r.passed),
              search_frame(code, primary, rng, config, good_target(rng), 8.0, stops_at(2))]
    cases.append(("fail_limit", primary, config, frames,
                  "A frame that fails at the 12-iteration limit between two good ones."))

    # bad_target
    rng = dram.generator(104)
    config = Config()
    targets = [dram.make_target(rank=2, row=100),
               dram.make_target(rank=1, row=dram.DEFAULT_ROW_COUNT),
               dram.make_target(rank=0, row=200, column=0x301),
               dram.make_target(rank=0, row=300) | (1 << 40),
               dram.make_target(rank=1, bank_group=3, bank=3, row=dram.DEFAULT_ROW_COUNT - 1,
                                column=0x300)]
    frames = [search_frame(code, primary, rng, config, t) for t in targets]
    cases.append(("bad_target", primary, config, frames,
                  "Targets with rank 2, row at ROW_COUNT, a misaligned column and a high bit set, "
                  "then the highest good address."))

    # log_full
    rng = dram.generator(105)
    config = Config()
    frames = []
    for k in range(10):
        target = [dram.make_target(rank=2 + k % 2, row=k),
                  dram.make_target(row=dram.DEFAULT_ROW_COUNT + k),
                  dram.make_target(row=k) | 0x400][k % 3]
        frames.append(search_frame(code, primary, rng, config, target))
    cases.append(("log_full", primary, config, frames,
                  "Ten bad-target frames, two more than the log holds."))

    # wrong_length
    rng = dram.generator(106)
    config = Config()
    frames = [search_frame(code, primary, rng, config, good_target(rng)),
              wrong_length(code, primary, rng, config, 700),
              search_frame(code, primary, rng, config, good_target(rng)),
              wrong_length(code, primary, rng, config, 1290),
              search_frame(code, primary, rng, config, good_target(rng)),
              wrong_length(code, primary, rng, config, 1),
              wrong_length(code, primary, rng, config, 1)]
    cases.append(("wrong_length", primary, config, frames,
                  "A short frame of 700 beats and a long one of 1290 between good frames; "
                  "beats past 1280 repeat the frame from beat 0. Two frames of one beat "
                  "each end the case, so that two log entries follow each other closely."))

    # hazard
    rng = dram.generator(107)
    config = Config()
    exposes = exposes_missing_scoreboard(hazard, config)
    frames = [search_frame(code, hazard, rng, config, good_target(rng), 6.0,
                           lambda r: r.passed and r.iterations >= 3 and exposes(r))
              for _ in range(3)]
    cases.append(("hazard", hazard, config, frames,
                  "Reversed layer order with two-layer reuse written late and read early. "
                  "Every frame decodes differently if a read can take a pending column."))

    # resets
    rng = dram.generator(108)
    config = Config()
    frames = [search_frame(code, primary, rng, config, good_target(rng), 8.0, stops_at(2))
              for _ in range(4)]
    cases.append(("resets", primary, config, frames, "Good frames for reset runs."))

    # busy
    rng = dram.generator(109)
    config = Config()
    frames = [search_frame(code, primary, rng, config, good_target(rng), 5.5,
                           lambda r: r.passed and r.iterations >= 5)
              for _ in range(3)]
    cases.append(("busy", primary, config, frames,
                  "Long decodes for configuration writes while the engine is busy."))

    # passes
    rng = dram.generator(110)
    config = Config()
    boundary = qc.boundary_code(code)
    passes = qc.primary_schedule(boundary)
    passes.name = "passes"
    crosses = exposes_pass_order(passes, config)

    def crossing(iterations):
        return lambda r: stops_at(iterations)(r) and crosses(r)
    frames = [search_frame(boundary, passes, rng, config, good_target(rng), 8.0, crossing(2), 80),
              search_frame(boundary, passes, rng, config, good_target(rng), 7.0, crossing(3), 80),
              search_frame(boundary, passes, rng, config, good_target(rng), 4.0, lambda r: not r.passed, 80),
              search_frame(boundary, passes, rng, config, good_target(rng), 6.0, crossing(4), 80),
              search_frame(boundary, passes, rng, config, good_target(rng), 5.0, crossing(12), 80)]
    loads = planted_frame(boundary, passes, rng, config, good_target(rng), scattered_code(range(80, 120), -4),
                          [load_code_moved(lane, -4) for lane in range(80, 120)], 11, 28, lanes=80)
    raw = covering_frames(boundary, passes, rng, config, strong_code(range(0, 40), -8, 0.03),
                          [load_raw(lane) for lane in range(0, 40)], 11, 28, 8)
    # The failing frame goes last, so that the engine goes idle after it with nothing to follow
    frames = [frames[0], frames[1], frames[3], frames[4], loads] + raw + [frames[2]]
    cases.append(("passes", passes, config, frames,
                  "Relative shifts of 0, 19, 20, 39, 140 and 159 at 80 lanes, mostly 20, so that "
                  "the first pass reads elements that the second pass's positions own. The "
                  "first four frames stop after 2, 3, 4 and 12 iterations, and each decodes "
                  "differently if the first pass writes a column back before the second pass "
                  "has read it. The fifth runs a different number of iterations if any one of at least "
                  f"28 of lanes 80 to 119 loads -4 as -7. The next {len(raw)} carry -8 on every 1 bit and on "
                  "3% of the 0 bits of lanes 0 to 39, and one of them runs a different number of "
                  "iterations if any one of at least 28 of those lanes keeps -8 instead of reading "
                  "it as -7. The last fails at "
                  "the 12-iteration limit with no frame after it."))

    # reuse
    rng = dram.generator(111)
    config = Config()
    reuse = qc.reuse_schedule(code)
    exposes = exposes_missing_scoreboard(reuse, config, 80)
    frames = [search_frame(code, reuse, rng, config, good_target(rng), 7.0,
                           lambda r: stops_at(2)(r) and exposes(r), 80),
              search_frame(code, reuse, rng, config, good_target(rng), None, stops_at(1), 80),
              search_frame(code, reuse, rng, config, good_target(rng), 6.0,
                           lambda r: r.passed and r.iterations >= 3 and exposes(r), 80)]
    first, second = stop_places(reuse)
    cases.append(("reuse", reuse, config, frames,
                  "Neighbouring layers share columns, and a layer reads the previous layer's "
                  "columns first and the next layer's last, so that at 80 lanes first-pass "
                  "reads stall on the second pass of the layer before while second-pass reads "
                  f"never wait. The cycle model decides each stop after {first} of the first "
                  f"pass's reads of layer 0 and {second} of the second pass's. The first and "
                  "third frames decode differently at 80 lanes if a first-pass read can take "
                  "a pending column."))
    return cases


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", type=Path, default=CASES)
    args = parser.parse_args(argv)

    code = qc.build_code()
    cases = build_cases(code)
    reference = qc.primary_schedule(code)

    if args.out.exists():
        shutil.rmtree(args.out)
    for name, schedule, config, frames, description in cases:
        stalls = [v for lanes in LANE_COUNTS for v in decode_stalls(schedule, reference, lanes)]
        write_case(args.out, name, schedule, config, frames, description, stalls)
        summary = " ".join(f"{f.outcome}/{f.iterations}" for f in frames)
        print(f"{name:13s} {len(frames)} frames  outcome/iterations {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
