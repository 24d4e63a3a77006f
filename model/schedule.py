#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# schedule.py : cycle model of the layer sequencer's issue rules
# ---------------------------------------------------------------------------

import argparse
import sys
from collections import defaultdict
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import qc_code as qc  # noqa: E402

# ---------------------------------------------------------------------------
# Pipeline figures
# ---------------------------------------------------------------------------

READ_TO_LANE = 5
WRITE_TO_READ = 5
CHECK_LATENCY = 7
DECISION_LOGIC = 3
DECISION_LAG = CHECK_LATENCY + DECISION_LOGIC

LOAD_TO_READ = 1

# Unload reads go four in every five slots, because the unload's gearbox
# turns 160-bit columns into 128-bit words. The fifth slot loads a parity
# column, which is never unloaded.
PACE = 5


def swap_slot(column):
    if column < qc.INFO_COLUMNS:
        return column + column // (PACE - 1)
    return PACE * (column - qc.INFO_COLUMNS) + PACE - 1


SWAP_SLOTS = max(swap_slot(c) for c in range(qc.COLUMNS)) + 1

EDGES = qc.ROW_DEGREE
ITERATION_LIMIT = 576
ITERATION_TARGET = 544
SWAP_LIMIT = 165
FRAME_BUDGET = 2457
CLOCK_MHZ = 1200
IMAGE_BYTES = 2048


def pass_count(lanes):
    # At 80 lanes each layer is issued as two passes (sub-layers)
    return qc.Z // lanes


# ---------------------------------------------------------------------------
# Cycle model
# ---------------------------------------------------------------------------

@dataclass
class Edge:
    frame: int
    iteration: int
    layer: int
    index: int
    column: int
    read: int = -1
    write: int = -1
    part: int = 0
    sublayer: int = -1


@dataclass
class Result:
    edges: list
    iteration_cycles: list
    frame_cycles: list
    swap_cycles: list
    scoreboard_stalls: dict = field(default_factory=dict)
    window_stalls: dict = field(default_factory=dict)
    stall_pairs: list = field(default_factory=list)
    stale: list = field(default_factory=list)
    stops: list = field(default_factory=list)
    decisions: dict = field(default_factory=dict)
    frame_starts: dict = field(default_factory=dict)


def phase1_order(schedule, frames, iterations, passes=1):
    edges = []
    for frame in range(frames):
        for iteration in range(1, iterations + 2):
            for layer, contents in enumerate(schedule.layers):
                for part in range(passes):
                    for index, (column, _) in enumerate(contents):
                        edges.append(Edge(frame, iteration, layer, index, column, part=part,
                                          sublayer=layer * passes + part))
    return edges


def simulate(schedule, iterations=4, frames=2, scoreboard=True, lanes=qc.Z):
    # With two passes the first pass's read sets the pending bit and only the
    # second pass's write-back clears it. The second pass reads without
    # waiting, and the first pass's phase 2 of an edge issues only after the
    # second pass has read that edge.
    passes = pass_count(lanes)
    sublayers = len(schedule.layers) * passes
    edges = phase1_order(schedule, frames, iterations, passes)
    free_at = [0] * qc.COLUMNS
    last_reader = [None] * qc.COLUMNS
    result = Result(edges=[], iteration_cycles=[], frame_cycles=[], swap_cycles=[])
    stalls = defaultdict(int)
    window = defaultdict(int)

    next_read = 0
    next_write = 0
    phase1_done = {}
    phase2_count = defaultdict(int)
    decision = {}
    frame_start = {}
    iteration_start = {}
    last_issue = None
    cycle = 0

    while next_read < len(edges) or next_write < next_read:
        # Phase 2, one edge a cycle in phase-1 order
        if next_write < next_read:
            edge = edges[next_write]
            key = (edge.frame, edge.iteration, edge.sublayer)
            ready = key in phase1_done and cycle >= phase1_done[key] + READ_TO_LANE + 1
            if ready and edge.sublayer == 0 and edge.iteration > 1:
                ready = cycle >= decision[(edge.frame, edge.iteration - 1)]
            if ready and edge.part < passes - 1:
                later = edges[next_write + EDGES] if next_write + EDGES < len(edges) else None
                ready = later is not None and 0 <= later.read < cycle
            if ready:
                edge.write = cycle
                if edge.part == passes - 1:
                    free_at[edge.column] = cycle + WRITE_TO_READ
                phase2_count[key] += 1
                next_write += 1
                if edge.index == EDGES - 1 and edge.sublayer == sublayers - 1:
                    decision[(edge.frame, edge.iteration)] = cycle + DECISION_LAG

        # Stop decision ends the frame: drop speculative work, then swap
        stop = None
        if next_read < len(edges):
            stop = decision.get((edges[next_read].frame, iterations))
        if stop is not None and cycle >= stop:
            frame = edges[next_read].frame
            issued = [e for e in edges[max(0, next_read - 2 * EDGES):next_read]
                      if e.frame == frame and e.iteration == iterations + 1]
            result.stops.append((frame, [sum(e.sublayer == t for e in issued) for t in range(passes)]))
            flush = max(stop, last_issue + READ_TO_LANE + 1)
            first_swap_read = flush + 1
            del edges[next_read:next_read + count_frame_tail(edges, next_read, frame)]
            next_write = next_read
            free_at = [first_swap_read + swap_slot(c) + READ_TO_LANE + LOAD_TO_READ
                       for c in range(qc.COLUMNS)]
            last_reader = [None] * qc.COLUMNS
            cycle = first_swap_read + SWAP_SLOTS
            continue

        # Phase 1, one edge a cycle, held by the scoreboard and the phase-2 window
        if next_read < len(edges):
            edge = edges[next_read]
            pending = cycle < free_at[edge.column] and edge.part == 0
            blocked = None
            if pending and scoreboard:
                blocked = "scoreboard"
            elif edge.index == EDGES - 1 and previous_layer_open(edges, next_read, phase2_count):
                blocked = "window"

            if blocked == "scoreboard":
                distance = pair_distance(last_reader[edge.column], edge)
                stalls[(edge.frame, edge.iteration, distance)] += 1
                result.stall_pairs.append((last_reader[edge.column], edge))
            elif blocked == "window":
                window[(edge.frame, edge.iteration)] += 1
            else:
                if pending:
                    result.stale.append((edge.frame, edge.iteration, edge.layer, edge.index))
                edge.read = cycle
                if edge.part == 0:
                    free_at[edge.column] = 1 << 60
                    last_reader[edge.column] = edge
                last_issue = cycle
                if edge.index == EDGES - 1:
                    phase1_done[(edge.frame, edge.iteration, edge.sublayer)] = cycle
                if edge.sublayer == 0 and edge.index == 0:
                    iteration_start[(edge.frame, edge.iteration)] = cycle
                    frame_start.setdefault(edge.frame, cycle)
                next_read += 1

        cycle += 1

    for frame in sorted(frame_start):
        for iteration in range(1, iterations + 1):
            result.iteration_cycles.append(iteration_start[(frame, iteration + 1)]
                                           - iteration_start[(frame, iteration)])
        if frame + 1 in frame_start:
            result.frame_cycles.append(frame_start[frame + 1] - frame_start[frame])

    result.edges = [e for e in edges if e.read >= 0]
    for frame in sorted(frame_start)[1:]:
        earlier = [e.read for e in result.edges if e.frame == frame - 1]
        result.swap_cycles.append(frame_start[frame] - max(earlier))
    result.scoreboard_stalls = dict(stalls)
    result.window_stalls = dict(window)
    result.decisions = decision
    result.frame_starts = frame_start
    return result


def decode_cycles(schedule, iterations, lanes=qc.Z):
    # DECODE_CYCLES of a frame that follows another, from its first phase-1
    # read to the decision that stops it. The stalls that the next
    # iteration's speculative reads take after that decision are not counted.
    result = simulate(schedule, iterations=iterations, lanes=lanes)
    return result.decisions[(1, iterations)] - result.frame_starts[1]


def stale_reads(schedule, iterations, lanes=qc.Z):
    # Reads that would take a column before its write-back commits if the
    # scoreboard were missing, as (iteration, position, edge)
    result = simulate(schedule, iterations=iterations, frames=1, scoreboard=False, lanes=lanes)
    return {(k, t, j) for f, k, t, j in result.stale}


def count_frame_tail(edges, start, frame):
    end = start
    while end < len(edges) and edges[end].frame == frame:
        end += 1
    return end - start


def previous_layer_open(edges, position, phase2_count):
    # The last phase-2 edge of the previous layer must issue within five
    # cycles, and phase 2 runs one edge a cycle once it has started
    edge = edges[position]
    earlier = edges[position - EDGES] if position >= EDGES else None
    if earlier is None or earlier.frame != edge.frame:
        return False
    key = (earlier.frame, earlier.iteration, earlier.sublayer)
    return phase2_count[key] < EDGES - READ_TO_LANE


def pair_distance(writer, reader):
    if writer is None:
        return 0
    return (reader.iteration - writer.iteration) * qc.ROWS + reader.layer - writer.layer


# ---------------------------------------------------------------------------
# Occurrence pairs
# ---------------------------------------------------------------------------

def occurrence_pairs(schedule):
    pairs = []
    for column in range(qc.COLUMNS):
        places = [(t, j) for t, layer in enumerate(schedule.layers)
                  for j, (c, _) in enumerate(layer) if c == column]
        for a, (t_write, j_write) in enumerate(places):
            t_read, j_read = places[(a + 1) % len(places)]
            distance = (t_read - t_write) % qc.ROWS or qc.ROWS
            slack = EDGES * distance + j_read - j_write - (EDGES + READ_TO_LANE + WRITE_TO_READ)
            pairs.append((column, t_write, j_write, t_read, j_read, distance, slack))
    return pairs


def adjacent_reuse(schedule):
    return [p for p in occurrence_pairs(schedule) if p[5] == 1]


# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

def restore_rate(frame_cycles):
    return IMAGE_BYTES * CLOCK_MHZ / frame_cycles


@dataclass
class Figures:
    distances: list
    scoreboard: int
    window: int
    iteration_cycles: list
    longest: int
    swap: int
    frame: int
    rate: float


def figures(schedule, iterations=4, lanes=qc.Z):
    result = simulate(schedule, iterations=iterations, lanes=lanes)

    # Iteration 2 of the first frame stands for every later one
    steady = (0, 2)
    by_distance = defaultdict(list)
    for pair in occurrence_pairs(schedule):
        by_distance[pair[5]].append(pair[6])
    distances = []
    for distance in sorted(by_distance):
        slacks = by_distance[distance]
        stall = sum(v for (f, k, d), v in result.scoreboard_stalls.items()
                    if (f, k) == steady and d % qc.ROWS == distance % qc.ROWS)
        distances.append((distance, len(slacks), min(slacks), stall))

    frame = max(result.frame_cycles)
    return Figures(distances=distances,
                   scoreboard=sum(v for (f, k, d), v in result.scoreboard_stalls.items()
                                  if (f, k) == steady),
                   window=result.window_stalls.get(steady, 0),
                   iteration_cycles=result.iteration_cycles,
                   longest=max(result.iteration_cycles),
                   swap=max(result.swap_cycles),
                   frame=frame,
                   rate=restore_rate(frame))


def limits(lanes):
    # Iteration limit and target, and the frame budget, at the lane count.
    # The required rate halves at 80 lanes.
    passes = pass_count(lanes)
    return ITERATION_LIMIT * passes, ITERATION_TARGET * passes, IMAGE_BYTES * CLOCK_MHZ * passes // 1000


def report(schedule, numbers, iterations, lanes=qc.Z):
    limit, target, budget = limits(lanes)
    lines = [f"table          {schedule.name}, {lanes} lanes",
             f"layer order    {' '.join(str(r) for r in schedule.rows)}",
             "",
             "distance  pairs  min slack  stall cycles"]
    for distance, count, slack, stall in numbers.distances:
        lines.append(f"{distance:8d}  {count:5d}  {slack:9d}  {stall:12d}")
    lines += ["",
              f"scoreboard stalls      {numbers.scoreboard} per iteration",
              f"window stalls          {numbers.window} per iteration",
              f"iteration cycles       {' '.join(str(v) for v in numbers.iteration_cycles)}",
              f"longest iteration      {numbers.longest} "
              f"(limit {limit}, target {target})",
              f"swap cycles            {numbers.swap} (limit {SWAP_LIMIT})",
              f"frame cycles at {iterations}      {numbers.frame} (budget {budget})",
              f"restore rate           {numbers.rate:.0f} MB/s"]
    return "\n".join(lines)


def write_edge_table(schedule, path):
    words = schedule.edge_words()
    Path(path).write_text("".join(f"{w:08x}\n" for w in words))


def select_schedule(name):
    code = qc.build_code()
    if name == "hazard":
        return qc.hazard_schedule(code)
    if name == "reuse":
        return qc.reuse_schedule(code)
    if name == "natural":
        rows = list(range(qc.ROWS))
        layers = [code.row_edges(r) for r in rows]
        return qc.Schedule(name="natural", rows=rows, layers=layers)
    return qc.primary_schedule(code)


def main(argv=None):
    parser = argparse.ArgumentParser(description="layer schedule check")
    parser.add_argument("--table", choices=["primary", "hazard", "natural", "reuse"], default="primary")
    parser.add_argument("--iterations", type=int, default=4)
    parser.add_argument("--lanes", type=int, choices=[160, 80], default=160)
    parser.add_argument("--edge-table", metavar="FILE")
    args = parser.parse_args(argv)

    schedule = select_schedule(args.table)
    numbers = figures(schedule, args.iterations, args.lanes)
    print(report(schedule, numbers, args.iterations, args.lanes))

    if args.edge_table:
        write_edge_table(schedule, args.edge_table)

    limit = limits(args.lanes)[0]
    if numbers.longest > limit:
        print(f"FAIL iteration of {numbers.longest} cycles exceeds {limit}")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
