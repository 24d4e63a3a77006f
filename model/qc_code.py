# ---------------------------------------------------------------------------
# qc_code.py : quasi-cyclic code, layer order and systematic encoder
# ---------------------------------------------------------------------------

import random
from dataclasses import dataclass

import numpy as np

# ---------------------------------------------------------------------------
# Code dimensions
# ---------------------------------------------------------------------------

Z = 160
ROWS = 16
COLUMNS = 128
INFO_COLUMNS = 112
ROW_DEGREE = 32
WEIGHT5_COLUMNS = 31

PARITY_COLUMN = 112
MIDDLE_ROW = 7
PARITY_SHIFT = 57

CONSTRUCTION_SEED = 2026
SHIFT_TRIES = 1000


# ---------------------------------------------------------------------------
# Schedule: layer order and edge order
# ---------------------------------------------------------------------------

@dataclass
class Schedule:
    name: str
    rows: list
    layers: list

    def edge_words(self):
        edges = []
        for layer in self.layers:
            for column, shift in layer:
                edges.append((shift << 7) | column)
        return [edges[2 * w] | (edges[2 * w + 1] << 16) for w in range(len(edges) // 2)]


def schedule_from_words(words, name="table"):
    fields = []
    for word in words:
        fields += [word & 0xFFFF, word >> 16]
    edges = [(f & 0x7F, (f >> 7) & 0xFF) for f in fields]
    layers = [edges[t * ROW_DEGREE:(t + 1) * ROW_DEGREE] for t in range(len(edges) // ROW_DEGREE)]
    return Schedule(name=name, rows=None, layers=layers)


@dataclass
class Code:
    base: np.ndarray
    order: list

    def row_edges(self, row):
        return [(c, int(self.base[row, c])) for c in range(COLUMNS) if self.base[row, c] >= 0]

    def column_rows(self, column):
        return [r for r in range(ROWS) if self.base[r, column] >= 0]

    def row_columns(self, row):
        return [c for c in range(COLUMNS) if self.base[row, c] >= 0]


def stride_order(stride=3):
    return [(stride * t) % ROWS for t in range(ROWS)]


def cyclic_distance(a, b):
    d = abs(a - b) % ROWS
    return min(d, ROWS - d)


# ---------------------------------------------------------------------------
# Base matrix construction
# ---------------------------------------------------------------------------

def parity_part(base):
    for row in (0, MIDDLE_ROW, ROWS - 1):
        base[row, PARITY_COLUMN] = 0 if row == MIDDLE_ROW else PARITY_SHIFT
    for k in range(ROWS - 1):
        base[k, PARITY_COLUMN + 1 + k] = 0
        base[k + 1, PARITY_COLUMN + 1 + k] = 0


def assign_rows(base, order, rng):
    position = {row: t for t, row in enumerate(order)}
    demand = [ROW_DEGREE - int((base[r] >= 0).sum()) for r in range(ROWS)]

    columns = list(range(INFO_COLUMNS))
    heavy = set(rng.sample(columns, WEIGHT5_COLUMNS))
    columns.sort(key=lambda c: (c not in heavy, rng.random()))

    chosen = {}
    for column in columns:
        weight = 5 if column in heavy else 4
        rows = []
        for _ in range(weight):
            candidates = [r for r in range(ROWS)
                          if demand[r] > 0 and r not in rows
                          and all(cyclic_distance(position[r], position[q]) > 1 for q in rows)]
            if not candidates:
                return None
            top = max(demand[r] for r in candidates)
            pick = rng.choice([r for r in candidates if demand[r] == top])
            rows.append(pick)
            demand[pick] -= 1
        chosen[column] = sorted(rows)

    if any(demand):
        return None
    return chosen


def assign_shifts(base, chosen, rng):
    # Shift differences used by each row pair. A repeated difference closes a 4-cycle.
    used = {}

    def record(column):
        rows = [r for r in range(ROWS) if base[r, column] >= 0]
        for a in rows:
            for b in rows:
                if a < b:
                    used.setdefault((a, b), set()).add(int(base[a, column] - base[b, column]) % Z)

    for column in range(INFO_COLUMNS, COLUMNS):
        record(column)

    for column in range(INFO_COLUMNS):
        rows = chosen[column]
        for index, row in enumerate(rows):
            for _ in range(SHIFT_TRIES):
                shift = rng.randrange(Z)
                clash = any((int(base[q, column]) - shift) % Z in used.get((q, row), ())
                            for q in rows[:index])
                if not clash:
                    break
            else:
                return False
            base[row, column] = shift
        record(column)
    return True


def build_code(order=None):
    order = order or stride_order()
    seed = CONSTRUCTION_SEED
    while True:
        rng = random.Random(seed)
        base = np.full((ROWS, COLUMNS), -1, dtype=np.int32)
        parity_part(base)
        chosen = assign_rows(base, order, rng)
        if chosen is not None and assign_shifts(base, chosen, rng):
            return Code(base=base, order=list(order))
        seed += 1


def four_cycles(base):
    count = 0
    for a in range(ROWS):
        for b in range(a + 1, ROWS):
            shared = [c for c in range(COLUMNS) if base[a, c] >= 0 and base[b, c] >= 0]
            differences = [int(base[a, c] - base[b, c]) % Z for c in shared]
            count += len(differences) - len(set(differences))
    return count


# ---------------------------------------------------------------------------
# Edge order inside each layer
# ---------------------------------------------------------------------------

def neighbour_distances(code, rows, t, column):
    positions = [rows.index(r) for r in code.column_rows(column)]
    ahead = min((p - t) % ROWS for p in positions if p != t)
    behind = min((t - p) % ROWS for p in positions if p != t)
    return behind, ahead


def ordered_layer(code, rows, t):
    # Columns read again two layers on go first, so their write-back commits
    # early; columns written two layers back go last, so their read is late
    def key(edge):
        behind, ahead = neighbour_distances(code, rows, t, edge[0])
        group = 1 + (behind == 2) - (ahead == 2)
        return (group, edge[0])

    return sorted(code.row_edges(rows[t]), key=key)


def primary_schedule(code):
    rows = list(code.order)
    layers = [ordered_layer(code, rows, t) for t in range(ROWS)]
    return Schedule(name="primary", rows=rows, layers=layers)


def hazard_schedule(code):
    # Layers in reverse with each layer's edge order kept, so every two-layer
    # reuse is written late and read early
    primary = primary_schedule(code)
    return Schedule(name="hazard", rows=primary.rows[::-1], layers=primary.layers[::-1])


def reuse_schedule(code):
    # Rows in natural order, so neighbouring layers share columns. A layer
    # reads the columns of the layer before first and leaves those of the
    # next layer to the end, so that reads meet pending write-backs.
    rows = list(range(ROWS))
    layers = []
    for t, row in enumerate(rows):
        before = set(code.row_columns(rows[t - 1]))
        after = set(code.row_columns(rows[(t + 1) % ROWS]))

        def key(edge):
            return (0 if edge[0] in before else 2 if edge[0] in after else 1, edge[0])
        layers.append(sorted(code.row_edges(row), key=key))
    return Schedule(name="reuse", rows=rows, layers=layers)


# ---------------------------------------------------------------------------
# Code with chosen shifts at the pass boundaries
# ---------------------------------------------------------------------------
# With 80 lanes the two passes of a layer read at d and d + 20, so the
# quotient d div 40 and the wrap change at 0, 19, 20, 39, 140 and 159. The
# information columns get shifts whose relative shifts in the primary order
# are these, mostly 20, and the parity part keeps its own.

BOUNDARY_SHIFTS = [0, 19, 20, 39, 140, 159]
BOUNDARY_STEPS = [20, 0, 20, 19, 20, 39, 20, 140, 20, 159]


def boundary_code(code):
    base = code.base.copy()
    position = {row: t for t, row in enumerate(code.order)}
    for column in range(INFO_COLUMNS):
        rows = sorted(code.column_rows(column), key=lambda r: position[r])
        shift = BOUNDARY_SHIFTS[column % len(BOUNDARY_SHIFTS)]
        for i, row in enumerate(rows):
            if i > 0:
                shift = (shift + BOUNDARY_STEPS[(column + i) % len(BOUNDARY_STEPS)]) % Z
            base[row, column] = shift
    return Code(base=base, order=list(code.order))


# ---------------------------------------------------------------------------
# Encoder and parity check
# ---------------------------------------------------------------------------

def circulant(x, shift):
    return np.roll(x, -shift)


def row_sums(base, bits, columns):
    sums = np.zeros((ROWS, Z), dtype=np.uint8)
    for r in range(ROWS):
        for c in columns:
            if base[r, c] >= 0:
                sums[r] ^= circulant(bits[c], int(base[r, c]))
    return sums


def encode(code, info):
    info = np.asarray(info, dtype=np.uint8).reshape(INFO_COLUMNS, Z)
    word = np.zeros((COLUMNS, Z), dtype=np.uint8)
    word[:INFO_COLUMNS] = info
    partial = row_sums(code.base, word, range(INFO_COLUMNS))

    # The dual-diagonal columns cancel in the sum of all rows, leaving column 112
    word[PARITY_COLUMN] = np.bitwise_xor.reduce(partial, axis=0)

    for k in range(ROWS - 1):
        value = partial[k].copy()
        if code.base[k, PARITY_COLUMN] >= 0:
            value ^= circulant(word[PARITY_COLUMN], int(code.base[k, PARITY_COLUMN]))
        if k > 0:
            value ^= word[PARITY_COLUMN + k]
        word[PARITY_COLUMN + 1 + k] = value
    return word


def syndrome(code, word):
    word = np.asarray(word, dtype=np.uint8).reshape(COLUMNS, Z)
    return row_sums(code.base, word, range(COLUMNS))


def is_codeword(code, word):
    return not syndrome(code, word).any()
