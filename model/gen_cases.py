# -----------------------------------------------------------------------------
# gen_cases.py    Program generator and test case writer
# -----------------------------------------------------------------------------
"""Program generator and writer of tests/cases/<NAME>/.

``python3 model/gen_cases.py`` rewrites every case, byte for byte the same on
every run. ``python3 model/gen_cases.py --list`` prints the case figures only.
The generator orders rows, assigns them to lanes and slots, lays out the
column tables, and schedules an interleaved two-bank program.
"""

import copy
import heapq
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import engine  # noqa: E402
import fp64  # noqa: E402
from engine import (DRAIN, END, GATHER, N_LANE, PIVOT, PIVOT_LIMIT,  # noqa: E402
                    ROWS_LANE, ENTRIES_LANE, SCALE, UPDATE, Case)

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

# -----------------------------------------------------------------------------
# Symbolic factorization
# -----------------------------------------------------------------------------

def symbolic(order, columns):
    """U and L row lists per column, fill included, diagonal always stored."""
    upper = [None] * order
    lower = [None] * order
    for column in range(order):
        rows = set(columns[column])
        rows.add(column)
        heap = sorted(row for row in rows if row < column)
        seen = set(heap)
        while heap:
            k = heapq.heappop(heap)
            for row in lower[k]:
                if row not in rows:
                    rows.add(row)
                    if row < column and row not in seen:
                        heapq.heappush(heap, row)
                        seen.add(row)
        upper[column] = sorted(row for row in rows if row <= column)
        lower[column] = sorted(row for row in rows if row > column)
    return upper, lower


def columns_of(order, entries):
    columns = [set() for _ in range(order)]
    for row, column in entries:
        columns[column].add(row)
    return columns


def chained_share(upper):
    order = len(upper)
    return sum(1 for column in range(1, order) if column - 1 in upper[column]) / (order - 1)


def multiply_subtracts(upper, lower):
    updates = sum(len(lower[k]) for column in upper for k in column[:-1])
    return updates + sum(len(rows) for rows in lower)


# -----------------------------------------------------------------------------
# Orderings
# -----------------------------------------------------------------------------

def minimum_degree(nodes, adjacency):
    """Exact minimum degree on the elimination graph, ties by node."""
    graph = {node: set(adjacency[node]) for node in nodes}
    alive = set(nodes)
    order = []
    while alive:
        node = min(alive, key=lambda item: (len(graph[item]), item))
        order.append(node)
        alive.remove(node)
        neighbours = graph.pop(node)
        for other in neighbours:
            graph[other] |= neighbours
            graph[other].discard(other)
            graph[other].discard(node)
    return order


# -----------------------------------------------------------------------------
# Matrices
# -----------------------------------------------------------------------------

def rc_mesh(width, height, sources, rng):
    """MNA matrix of an RC mesh with grounded voltage sources, MD order.

    A source's branch row has a zero diagonal, so it is placed right after
    its node, where the pivot becomes -1/u(node) and stays nonzero.
    """
    nodes = [(x, y) for y in range(height) for x in range(width)]
    adjacency = {node: set() for node in nodes}
    for x, y in nodes:
        for other in ((x + 1, y), (x, y + 1)):
            if other in adjacency:
                adjacency[(x, y)].add(other)
                adjacency[other].add((x, y))

    sequence = []
    for node in minimum_degree(nodes, adjacency):
        sequence.append(("node", node))
        if node in sources:
            sequence.append(("branch", node))
    index = {item: position for position, item in enumerate(sequence)}

    # Stamps
    matrix = {}
    diagonal = {node: rng.uniform(0.02, 0.2) for node in nodes}
    for node in nodes:
        for other in adjacency[node]:
            if node < other:
                conductance = rng.uniform(0.5, 2.0)
                i, j = index[("node", node)], index[("node", other)]
                matrix[(i, j)] = -conductance
                matrix[(j, i)] = -conductance
                diagonal[node] += conductance
                diagonal[other] += conductance
    for node in nodes:
        i = index[("node", node)]
        matrix[(i, i)] = diagonal[node]
        if node in sources:
            branch = index[("branch", node)]
            matrix[(i, branch)] = 1.0
            matrix[(branch, i)] = 1.0
    return len(sequence), matrix


def banded(order, half_band, rng):
    matrix = {}
    for i in range(order):
        total = 0.0
        for j in range(max(0, i - half_band), min(order, i + half_band + 1)):
            if i != j:
                matrix[(i, j)] = rng.uniform(-1.0, 1.0)
                total += abs(matrix[(i, j)])
        matrix[(i, i)] = (total + rng.uniform(0.5, 1.5)) * rng.choice([-1.0, 1.0])
    return matrix


def dominant(order, entries, rng, sign=True):
    """Random values on a pattern, with a dominant diagonal."""
    matrix = {}
    totals = [0.0] * order
    for row, column in sorted(entries):
        if row != column:
            matrix[(row, column)] = rng.uniform(-1.0, 1.0)
            totals[row] += abs(matrix[(row, column)])
    for row in range(order):
        value = totals[row] + rng.uniform(0.5, 1.5)
        matrix[(row, row)] = -value if sign and rng.random() < 0.5 else value
    return matrix


def to_bits(matrix):
    return {key: fp64.bits(value) for key, value in matrix.items()}


# -----------------------------------------------------------------------------
# Row map
# -----------------------------------------------------------------------------

def row_counts(upper, lower):
    counts = [0] * len(upper)
    for rows in upper:
        for row in rows:
            counts[row] += 1
    for rows in lower:
        for row in rows:
            counts[row] += 1
    return counts


def assign_lanes(upper, lower):
    """Deal rows to lanes four at a time in pivot order.

    Each group of four consecutive rows goes to four different lanes, so a
    column's entries spread evenly, and the heaviest row of a group goes to
    the lightest lane, so the lane totals stay level.
    """
    order = len(upper)
    counts = row_counts(upper, lower)
    lane_of = [0] * order
    totals = [0] * N_LANE
    for base in range(0, order, N_LANE):
        group = sorted(range(base, min(order, base + N_LANE)), key=lambda row: (-counts[row], row))
        lanes = sorted(range(N_LANE), key=lambda lane: (totals[lane], lane))
        for row, lane in zip(group, lanes):
            lane_of[row] = lane
            totals[lane] += counts[row]

    # Level the totals by swapping lanes inside a group
    while True:
        best = (0, None)
        for base in range(0, order, N_LANE):
            group = range(base, min(order, base + N_LANE))
            for a in group:
                for b in group:
                    la, lb = lane_of[a], lane_of[b]
                    shift = counts[a] - counts[b]
                    if la == lb or shift <= 0:
                        continue
                    gain = (totals[la] - totals[lb]) * shift - shift * shift
                    if gain > best[0]:
                        best = (gain, (a, b))
        if best[1] is None:
            break
        a, b = best[1]
        shift = counts[a] - counts[b]
        totals[lane_of[a]] -= shift
        totals[lane_of[b]] += shift
        lane_of[a], lane_of[b] = lane_of[b], lane_of[a]
    return lane_of, slots_of(lane_of)


def slots_of(lane_of):
    next_slot = [0] * N_LANE
    slot_of = []
    for lane in lane_of:
        slot_of.append(next_slot[lane])
        next_slot[lane] += 1
    return slot_of


def check_capacity(case):
    for lane in range(N_LANE):
        rows = case.lane_of.count(lane)
        entries = len(case.entries[lane])
        if rows > ROWS_LANE or entries > ENTRIES_LANE:
            raise ValueError(f"{case.name}: lane {lane} holds {rows} rows, {entries} entries")
        for column in range(case.order):
            start, upper, lower = case.table[lane][column]
            if upper > 128 or lower > 128:
                raise ValueError(f"{case.name}: column {column} too long in lane {lane}")
            if start >= ENTRIES_LANE:
                raise ValueError(f"{case.name}: column {column} starts at {start} in lane {lane}")


# -----------------------------------------------------------------------------
# Program scheduling
# -----------------------------------------------------------------------------

class Schedule:
    """Two-bank list scheduler that keeps the program rules.

    Columns start in priority order on whichever bank is free. With pick
    "ready" a column whose dependences are all pivoted is preferred, so the
    two banks carry independent columns. Operations of the two open columns
    alternate, and a scale is held back for gap operations after its drain
    (or until an update needs it) so that the reciprocal overlaps other work.
    A drain always follows its pivot directly.
    """

    def __init__(self, case, pick="ready", gap=6, priority=None, banks=2):
        self.case = case
        self.pick = pick
        self.gap = gap
        self.banks = banks
        self.priority = priority or list(range(case.order))
        self.ops = []
        self.scaled = set()
        self.pivoted = set()
        self.waiting = []

    def column_ops(self, column, bank):
        case = self.case
        ops = [(GATHER, bank, column, 0, 0)]
        for k in case.upper[column][:-1]:
            ops.append((UPDATE, bank, k, case.lane_of[k], case.slot_of[k]))
        ops.append((PIVOT, bank, column, case.lane_of[column], case.slot_of[column]))
        ops.append((DRAIN, bank, column, 0, 0))
        return ops

    def emit_scale(self):
        column, _ = self.waiting.pop(0)
        self.ops.append((SCALE, 0, column, 0, 0))
        self.scaled.add(column)

    def choose(self, unstarted):
        if self.pick == "ready":
            for column in unstarted:
                deps = self.case.upper[column][:-1]
                if all(k in self.pivoted for k in deps):
                    return column
        return unstarted[0]

    def ready(self, op):
        """True if op can be emitted now, after any scales it needs."""
        opcode, bank, column = op[:3]
        if opcode == UPDATE and column not in self.scaled:
            if column not in self.pivoted:
                return False
            while column not in self.scaled:
                self.emit_scale()
        if opcode == PIVOT and len(self.waiting) >= PIVOT_LIMIT:
            self.emit_scale()
        return True

    def build(self):
        unstarted = list(self.priority)
        banks = range(self.banks)
        streams = [[] for _ in banks]
        owner = [None for _ in banks]
        turn = 0
        while unstarted or any(streams):
            for bank in banks:
                if owner[bank] is None and unstarted:
                    column = self.choose(unstarted)
                    unstarted.remove(column)
                    owner[bank] = column
                    streams[bank] = self.column_ops(column, bank)
            for bank in [(turn + step) % self.banks for step in banks]:
                if streams[bank] and self.ready(streams[bank][0]):
                    op = streams[bank].pop(0)
                    self.ops.append(op)
                    if op[0] == PIVOT:
                        self.ops.append(streams[bank].pop(0))
                        self.pivoted.add(op[2])
                        self.waiting.append((op[2], len(self.ops)))
                        owner[bank] = None
                    break
            else:
                raise RuntimeError("scheduler deadlock")
            turn = (turn + 1) % self.banks
            while self.waiting and len(self.ops) - self.waiting[0][1] >= self.gap:
                self.emit_scale()
        while self.waiting:
            self.emit_scale()
        return self.ops


class TimedSchedule(Schedule):
    """List scheduler that emits the operation a lane could start first.

    It keeps one estimated lane clock and the latencies of the lane loops
    (multiplier 12 cycles from the producing entry, pivot to reciprocal 23,
    scale write to update 10) and at each step picks, among the head of
    every open column and the oldest pending scale, the one ready first.
    """

    MULTIPLIER = 12
    RECIPROCAL = 24
    SCALE = 10

    def duration(self, opcode, column):
        table = self.case.table
        if opcode in (GATHER, DRAIN):
            return max(1, max(table[lane][column][1] + table[lane][column][2]
                              for lane in range(N_LANE)))
        if opcode in (UPDATE, SCALE):
            return max(1, max(table[lane][column][2] for lane in range(N_LANE)))
        return 1

    def build(self):
        case = self.case
        unstarted = list(self.priority)
        streams = [[] for _ in range(self.banks)]
        owner = [None] * self.banks
        final = {}
        scale_end = {}
        pivot_time = {}
        clock = 0
        while unstarted or any(streams) or self.waiting:
            for bank in range(self.banks):
                if owner[bank] is None and unstarted:
                    column = self.choose(unstarted)
                    unstarted.remove(column)
                    owner[bank] = column
                    streams[bank] = self.column_ops(column, bank)
            candidates = []
            for bank in range(self.banks):
                if not streams[bank]:
                    continue
                op = streams[bank][0]
                opcode, column = op[0], owner[bank]
                if opcode == UPDATE:
                    k = op[2]
                    if k not in self.scaled:
                        continue
                    ready = max(final.get((column, k), 0), scale_end[k])
                elif opcode == PIVOT:
                    if len(self.waiting) >= PIVOT_LIMIT:
                        continue
                    ready = final.get((column, column), 0)
                else:
                    ready = 0
                candidates.append((max(ready, clock), 0, bank, op))
            if self.waiting:
                column = self.waiting[0][0]
                candidates.append((max(pivot_time[column] + self.RECIPROCAL, clock), 1, None, None))
            if not candidates:
                raise RuntimeError("scheduler deadlock")
            start, kind, bank, op = min(candidates, key=lambda item: item[:3])

            if kind == 1:
                column = self.waiting[0][0]
                self.emit_scale()
                clock = start + self.duration(SCALE, column)
                scale_end[column] = clock + self.SCALE
                continue
            streams[bank].pop(0)
            self.ops.append(op)
            column = owner[bank]
            if op[0] == UPDATE:
                k = op[2]
                for lane in range(N_LANE):
                    first, upper, lower = case.table[lane][k]
                    for position in range(lower):
                        row = case.entries[lane][first + upper + position][1]
                        final[(column, row)] = start + position + self.MULTIPLIER
                clock = start + self.duration(UPDATE, k)
            elif op[0] == PIVOT:
                self.ops.append(streams[bank].pop(0))
                self.pivoted.add(column)
                self.waiting.append((column, len(self.ops)))
                pivot_time[column] = start
                owner[bank] = None
                clock = start + 1 + self.duration(DRAIN, column)
            else:
                clock = start + self.duration(op[0], column)
        return self.ops


def schedule(case, timed=False, **options):
    builder = TimedSchedule if timed else Schedule
    case.set_program(builder(case, **options).build())
    return case


class DirectedProgram:
    """Operations of a directed case, written one at a time."""

    def __init__(self, case):
        self.case = case
        self.ops = []

    def gather(self, column, bank):
        self.ops.append((GATHER, bank, column, 0, 0))

    # The target column goes unused and is kept for the reader. An update
    # names only its bank, and the column open on that bank is its target.
    def update(self, k, column, bank):
        self.ops.append((UPDATE, bank, k, self.case.lane_of[k], self.case.slot_of[k]))

    def updates(self, column, bank):
        for k in self.case.upper[column][:-1]:
            self.update(k, column, bank)

    def pivot(self, column, bank):
        self.ops.append((PIVOT, bank, column, self.case.lane_of[column], self.case.slot_of[column]))

    def drain(self, column, bank):
        self.ops.append((DRAIN, bank, column, 0, 0))

    def scale(self, column):
        self.ops.append((SCALE, 0, column, 0, 0))

    def alone(self, column, bank):
        self.gather(column, bank)
        self.pivot(column, bank)
        self.drain(column, bank)

    def whole(self, column, bank):
        self.gather(column, bank)
        self.updates(column, bank)
        self.pivot(column, bank)
        self.drain(column, bank)

    def alone_pairs(self, columns):
        for first, second in zip(columns[0::2], columns[1::2]):
            self.alone(first, 0)
            self.alone(second, 1)
            self.scale(first)
            self.scale(second)


# -----------------------------------------------------------------------------
# Cases
# -----------------------------------------------------------------------------

def make_case(name, order, entries, matrix, lane_map=None):
    upper, lower = symbolic(order, columns_of(order, entries))
    if lane_map is None:
        lane_of, slot_of = assign_lanes(upper, lower)
    else:
        lane_of = lane_map
        slot_of = slots_of(lane_of)
    case = Case(name, upper, lower, lane_of, slot_of, to_bits(matrix))
    check_capacity(case)
    return case


WORKLOAD_GRID = (21, 21)


def workload_case():
    rng = random.Random(2026)
    width, height = WORKLOAD_GRID
    sources = {(0, 0), (width - 1, 0), (0, height - 1), (width - 1, height - 1)}
    order, matrix = rc_mesh(width, height, sources, rng)
    return schedule(make_case("workload", order, list(matrix), matrix))


def banded_case(order, nonzeros):
    rng = random.Random(7)
    half_band = 1
    while order * (2 * half_band + 3) - (half_band + 1) * (half_band + 2) <= min(nonzeros, 8192):
        half_band += 1
    matrix = banded(order, half_band, rng)
    case = schedule(make_case("banded", order, list(matrix), matrix))
    case.half_band = half_band
    return case


def full_case():
    """Exactly 8192 entries on unequal row counts, mostly without updates.

    Every lane holds exactly 2048 entries while lane 0 holds 128 rows and the
    others 16 each, placed late so that each of their rows can take 127 L
    entries. Lane 0 keeps the last row, so no lane is full ahead of an empty
    column. The L part of row i is the run
    of columns just left of the diagonal, and the only U entries above the
    diagonal sit in a dense block of the last rows, so the pattern is closed
    under fill and the program stays short.
    """
    rng = random.Random(11)
    rows_per_lane = [128, 16, 16, 16]
    order = sum(rows_per_lane)
    block = order - 8
    lane_of = [0] * (rows_per_lane[0] - 1) + [1 + row % 3 for row in range(order - rows_per_lane[0])] + [0]

    upper_count = [order - 1 - row if row >= block else 0 for row in range(order)]
    lower_count = [row - block if row >= block else 0 for row in range(order)]

    # Fill each lane's L part to its exact total
    for lane in range(N_LANE):
        rows = [row for row in range(order) if lane_of[row] == lane]
        target = ENTRIES_LANE - sum(1 + upper_count[row] + lower_count[row] for row in rows)
        while target > 0:
            open_rows = [row for row in rows if lower_count[row] < (min(row, 40) if lane == 0 else row)]
            for row in open_rows:
                if target == 0:
                    break
                lower_count[row] += 1
                target -= 1

    entries = set()
    for row in range(order):
        entries.add((row, row))
        for column in range(row + 1, row + 1 + upper_count[row]):
            entries.add((row, column))
        for column in range(row - lower_count[row], row):
            entries.add((row, column))
    matrix = dominant(order, entries, rng)
    case = make_case("full", order, entries, matrix, lane_map=lane_of)
    return schedule(case)


def small_case():
    rng = random.Random(3)
    order = 8
    entries = {(i, i) for i in range(order)}
    entries |= {(i + 1, i) for i in range(order - 1)} | {(i, i + 1) for i in range(order - 1)}
    entries |= {(6, 1), (1, 6), (5, 2)}
    matrix = dominant(order, entries, rng)
    return schedule(make_case("small", order, entries, matrix, lane_map=[i % 4 for i in range(order)]))


def repivot_case():
    """Column 7 fails the growth rule at shift 5; column 3 fails only at 4."""
    rng = random.Random(5)
    order = 24
    entries = {(i, i) for i in range(order)}
    for column in range(order):
        for row in rng.sample(range(order), 3):
            if row != column and column not in (3, 7):
                entries.add((row, column))
    entries |= {(9, 3), (14, 3), (12, 7), (17, 7), (21, 7)}
    entries = {(row, column) for row, column in entries
               if not (column in (3, 7) and row < column)}
    matrix = dominant(order, entries, rng)
    matrix[(3, 3)] = 1.0
    matrix[(9, 3)] = 24.0
    matrix[(14, 3)] = -3.0
    matrix[(7, 7)] = -0.01
    matrix[(12, 7)] = 1.0
    matrix[(17, 7)] = 0.5
    matrix[(21, 7)] = -0.25
    case = make_case("repivot", order, entries, matrix, lane_map=[i % 4 for i in range(order)])
    case.growth_shift = 5
    return schedule(case)


def perr_case():
    """Parity fault injected after the first scale; the program ends mid-word."""
    seed = 13
    while True:
        rng = random.Random(seed)
        order = 12
        entries = {(i, i) for i in range(order)}
        for column in range(order):
            for row in rng.sample(range(order), 3):
                entries.add((row, column))
        matrix = dominant(order, entries, rng)
        case = schedule(make_case("perr", order, entries, matrix,
                                  lane_map=[i % 4 for i in range(order)]))
        if len(case.program) % 8:
            break
        seed += 1
    scales = [index for index, op in enumerate(case.ops) if op[0] == SCALE]
    case.parity_fault = scales[len(scales) // 2] + 2
    return case


def hazard_case():
    """Directed sequences on an order-20 matrix, rows dealt i mod 4.

    Column 8 (bank 0) drains row 16 (lane 0, slot 4) while update (2, 9)
    on bank 1 writes the same slot. Column 12 is a one-entry column that
    reuses bank 1 right after the drain of column 9. Update (10, 11) follows
    pivot 10, drain 10 and scale 10 directly. Columns 13 and 17 have their
    pivots in lane 1, which holds only their diagonals, while lane 2 holds
    most of their entries, and run pivot, drain, pivot, drain, scale, scale.
    """
    rng = random.Random(17)
    order = 20
    entries = {(i, i) for i in range(order)}
    entries |= {(16, 2), (14, 2), (18, 2), (12, 5), (19, 5), (4, 0), (3, 7), (18, 6),
                (16, 8), (2, 9), (13, 10), (14, 10), (15, 10), (19, 10), (10, 11),
                (2, 13), (6, 13), (10, 13), (6, 17), (15, 14), (19, 16), (18, 15)}
    matrix = dominant(order, entries, rng)
    case = make_case("hazard", order, entries, matrix, lane_map=[i % 4 for i in range(order)])

    program = DirectedProgram(case)
    gather, updates, pivot, drain, scale, whole = (program.gather, program.updates, program.pivot,
                                                   program.drain, program.scale, program.whole)

    for first in (0, 2, 4, 6):
        whole(first, 0)
        whole(first + 1, 1)
        scale(first)
        scale(first + 1)

    # Bank and slot tags, then a short column on a just-drained bank
    gather(8, 0)
    gather(9, 1)
    pivot(8, 0)
    updates(9, 1)
    drain(8, 0)
    pivot(9, 1)
    drain(9, 1)
    gather(12, 1)
    scale(8)
    scale(9)
    pivot(12, 1)
    drain(12, 1)
    scale(12)

    # Update by a column right after its pivot
    gather(10, 0)
    gather(11, 1)
    pivot(10, 0)
    drain(10, 0)
    scale(10)
    updates(11, 1)
    pivot(11, 1)
    drain(11, 1)
    scale(11)

    # Two pivots of one lane ahead of their scales
    gather(13, 0)
    gather(17, 1)
    updates(13, 0)
    updates(17, 1)
    pivot(13, 0)
    drain(13, 0)
    pivot(17, 1)
    drain(17, 1)
    scale(13)
    scale(17)

    for column in (14, 15, 16, 18, 19):
        whole(column, column & 1)
        scale(column)
    case.set_program(program.ops)

    # The directed sequences rest on these pattern facts
    assert case.upper[8] == [8] and 16 in case.lower[8] and 16 in case.lower[2]
    assert case.upper[9] == [2, 9] and 8 not in case.lower[2]
    assert case.upper[12] == [12] and case.lower[12] == []
    assert case.upper[11] == [10, 11]
    assert 13 not in case.upper[17] and case.lane_of[13] == case.lane_of[17] == 1
    return case


def sticky_operands(rng, multiplier, zeros, kept):
    """Operands a, c of c - a*multiplier whose rounding hangs on the sticky bit.

    The addend's mantissa has its lowest set bit at zeros and is aligned so
    that its bits from kept up stay in the frame of the product. The product
    less those bits is an exact midpoint whose lower neighbour is odd, so the
    bits shifted out, or a sticky bit set without any, move the result by one
    unit. Returns the operands and the addend as a wrong sticky bit sees it.
    """
    low = 1 << 54
    mantissa_b = (multiplier & fp64.FRAC) | fp64.HIDDEN
    inverse = pow(mantissa_b, -1, low)
    while True:
        mantissa_c = fp64.HIDDEN | (rng.getrandbits(52) & ~((2 << zeros) - 1) & fp64.FRAC) | (1 << zeros)
        frame = mantissa_c >> kept
        mantissa_a = ((3 << 52) + frame) * inverse % low
        if not fp64.HIDDEN <= mantissa_a < 2 * fp64.HIDDEN or mantissa_a * mantissa_b < 1 << 105:
            continue
        a = (1023 << 52) | (mantissa_a & fp64.FRAC)
        c = ((971 - kept) << 52) | (mantissa_c & fp64.FRAC)
        if kept > zeros:
            seen = c - (1 << zeros)
        else:
            seen = c + (1 << (zeros - 1))
        if fp64.fms(c, a, multiplier) != fp64.fms(seen, a, multiplier):
            return a, c


def lanes_case():
    """Directed lane sequences, repeated in every lane.

    Update (0, 3) subtracts products whose rounding rests on the addend's
    sticky bit, with addends whose lowest bit lies at 19 or 40 and is either
    shifted out or kept. Update (1, 3) gives c - 1*1 results whose lowest bit
    lands at frame bits 92 to 95 of a negative sum, and update (2, 3) a
    negative sum whose magnitude has bits 96 to 120 set and its lowest bit at
    66, where the carry of the negation must stop. Three more rows of update
    (0, 3) take an infinite and a NaN factor and overflow.

    A gather with n entries in a lane (n = 0 to 7 in lane 0, 3 in the others)
    is followed by the one-entry gather of a column whose pivot lane is that
    lane, so the pivot read waits on forwarding entry n.

    The last entry of an update of the other bank waits exactly one cycle on
    the entry gathered five cycles before it, while the first entry of the
    drain behind it, a U entry, is already read from the SRAMs.
    """
    rng = random.Random(31)
    lane_of = []
    matrix = {}

    def new_row(lane):
        lane_of.append(lane)
        return len(lane_of) - 1

    # Head rows in pivot order
    k_sticky, k_negate, k_carry, target = new_row(0), new_row(1), new_row(3), new_row(2)
    flights = []
    for lane in range(N_LANE):
        for count in (range(8) if lane == 0 else [3]):
            gathered = new_row(lane) if count else None
            flights.append((lane, count, gathered, new_row(lane)))
    stalls = []
    for lane in range(N_LANE):
        source = new_row(lane)
        multiplier_row = new_row((lane + 1) % N_LANE)
        drained = new_row((lane + 2) % N_LANE)
        second = new_row((lane + 2) % N_LANE)
        stalls.append((lane, source, multiplier_row, drained, second))
    sinks = [[] for _ in range(N_LANE)]
    for _ in range(13):
        for lane in range(N_LANE):
            sinks[lane].append(new_row(lane))
    order = len(lane_of)

    def put(row, column, value):
        matrix[(row, column)] = fp64.bits(value) if isinstance(value, float) else value

    # Multiply-subtract operands
    multiplier = fp64.bits(1.0 + rng.getrandbits(52) * 2.0 ** -52) | 1
    put(k_sticky, k_sticky, 1.0)
    put(k_negate, k_negate, 1.0)
    put(target, target, 2.0 ** 20)
    put(k_sticky, target, multiplier)
    put(k_negate, target, 1.0)

    # The addend sits at frame bit 121 and carries the product's bits from 69
    # up, so the sum is 2^121 less the product's low 69 bits, negated
    carry_operand = fp64.bits(1.0 + 2.0 ** -19)
    product = (fp64.HIDDEN | (1 << 33)) ** 2
    addend = (1040 << 52) | ((product >> 69) & fp64.FRAC)
    put(k_carry, k_carry, 1.0)
    put(k_carry, target, carry_operand)
    for lane in range(N_LANE):
        rows = sinks[lane]
        for row, (zeros, kept) in zip(rows[:4], [(19, 20), (19, 19), (40, 41), (40, 40)]):
            a, c = sticky_operands(rng, multiplier, zeros, kept)
            put(row, k_sticky, a)
            put(row, target, c)
        for row, shift in zip(rows[4:8], (9, 10, 11, 12)):
            put(row, k_negate, 1.0)
            put(row, target, 1.0 + 2.0 ** -shift)
        put(rows[8], k_carry, carry_operand)
        put(rows[8], target, addend)
        for row, value in zip(rows[9:12], (fp64.INF, fp64.QNAN | 5, 0x7FEFFFFFFFFFFFFF)):
            put(row, k_sticky, value)
            put(row, target, 1.0)

    # Reads in flight
    for lane, count, gathered, pivot_row in flights:
        put(pivot_row, pivot_row, rng.choice([-1.0, 1.0]) * rng.uniform(1.0, 2.0))
        if gathered is not None:
            put(gathered, gathered, rng.uniform(1.0, 2.0))
            for row in sinks[lane][:count - 1]:
                put(row, gathered, rng.uniform(-1.0, 1.0))

    # Stall at a drain
    for lane, source, multiplier_row, drained, second in stalls:
        rows = sinks[lane]
        early, filler, last = rows[:3], rows[3], rows[-1]
        put(source, source, rng.uniform(1.0, 2.0))
        put(multiplier_row, multiplier_row, rng.uniform(1.0, 2.0))
        put(drained, drained, rng.uniform(1.0, 2.0))
        put(second, second, rng.uniform(1.0, 2.0))
        put(source, drained, rng.uniform(-1.0, 1.0))
        put(multiplier_row, second, rng.uniform(-1.0, 1.0))
        for row in rows:
            put(row, source, rng.uniform(-0.5, 0.5))
        for row in early + [last]:
            put(row, multiplier_row, rng.uniform(-0.5, 0.5))
        for row in early + [filler, last]:
            put(row, second, rng.uniform(-0.5, 0.5))

    # Sink rows close the pattern with dominant diagonals
    for lane in range(N_LANE):
        for row in sinks[lane]:
            # Added one by one, left to right: Python 3.12 and later give
            # sum() of floats a compensated addition, which moved the last
            # bits of these diagonals and the cases written from them.
            total = 0.0
            for (r, _), value in matrix.items():
                if r == row and not fp64.is_nan(value):
                    total += min(abs(fp64.double(value)), 4.0)
            put(row, row, total + rng.uniform(1.0, 2.0))

    upper, lower = symbolic(order, columns_of(order, set(matrix)))
    case = Case("lanes", upper, lower, lane_of, slots_of(lane_of), matrix)
    check_capacity(case)
    case.finite = False

    program = DirectedProgram(case)
    gather, update, pivot, drain, scale, alone = (program.gather, program.update, program.pivot,
                                                  program.drain, program.scale, program.alone)

    alone(k_sticky, 0)
    alone(k_negate, 1)
    scale(k_sticky)
    scale(k_negate)
    alone(k_carry, 0)
    scale(k_carry)
    gather(target, 0)
    update(k_sticky, target, 0)
    update(k_negate, target, 0)
    update(k_carry, target, 0)
    pivot(target, 0)
    drain(target, 0)
    scale(target)

    for lane, count, gathered, pivot_row in flights:
        if gathered is not None:
            gather(gathered, 0)
        gather(pivot_row, 1)
        pivot(pivot_row, 1)
        drain(pivot_row, 1)
        if gathered is not None:
            pivot(gathered, 0)
            drain(gathered, 0)
        scale(pivot_row)
        if gathered is not None:
            scale(gathered)

    for lane, source, multiplier_row, drained, second in stalls:
        alone(source, 0)
        alone(multiplier_row, 1)
        scale(source)
        scale(multiplier_row)
        gather(drained, 0)
        update(source, drained, 0)
        gather(second, 1)
        pivot(drained, 0)
        update(multiplier_row, second, 1)
        drain(drained, 0)
        pivot(second, 1)
        drain(second, 1)
        scale(drained)
        scale(second)

    program.alone_pairs([row for rows in zip(*sinks) for row in rows])
    case.set_program(program.ops)

    # The directed sequences rest on these pattern facts
    assert upper[target] == [k_sticky, k_negate, k_carry, target]
    for lane, count, gathered, pivot_row in flights:
        start, upper_count, lower_count = case.table[lane][pivot_row]
        assert (upper_count, lower_count) == (1, 0)
        if gathered is not None:
            assert sum(case.table[lane][gathered][1:]) == count
    for lane, source, multiplier_row, drained, second in stalls:
        rows = sinks[lane]
        assert upper[drained] == [source, drained] and upper[second] == [multiplier_row, second]
        assert [row for row in lower[second] if lane_of[row] == lane] == rows[:4] + [rows[-1]]
        assert [row for row in lower[multiplier_row] if lane_of[row] == lane] == rows[:3] + [rows[-1]]
        assert [row for row in lower[source] if lane_of[row] == lane] == rows
        assert case.table[lane][multiplier_row][1] == 0 and case.table[lane][drained][1] == 1
        assert sum(case.table[(lane + 1) % N_LANE][second][1:]) == 1
        assert sum(case.table[(lane + 1) % N_LANE][source][1:]) == 0
    return case


# Cycles from the drain's last entry at OP to the first entry of the next
# gather of its bank, which waits for the drain's read in RA, and from that
# gather to a read of its slot (Sections 6 and 7.1 of the specification)
BANK_RELEASE_CYCLES = 4
SLOT_LOOP_ISSUE     = 6


def handover_case():
    """Bank handovers on a diagonal matrix, four columns a lane.

    The columns of a lane run gather, pivot and drain on one bank, each
    gather right behind the drain of the column before, and their scales
    follow together. Every drain then waits for the gather behind the
    previous drain, so consecutive factors of a lane leave at least
    handover_gap cycles apart. The lanes take turns, the next one starting
    behind the scales of the one before.
    """
    rng = random.Random(41)
    per_lane = 4
    order = N_LANE * per_lane
    lane_of = [row // per_lane for row in range(order)]
    entries = {(i, i) for i in range(order)}
    matrix = dominant(order, entries, rng)
    case = make_case("handover", order, entries, matrix, lane_map=lane_of)
    case.handover_gap = BANK_RELEASE_CYCLES + SLOT_LOOP_ISSUE

    program = DirectedProgram(case)
    for lane in range(N_LANE):
        bank = lane % 2
        columns = range(lane * per_lane, (lane + 1) * per_lane)
        for column in columns:
            program.alone(column, bank)
        for column in columns:
            program.scale(column)
    case.set_program(program.ops)

    assert per_lane <= PIVOT_LIMIT
    assert all(case.upper[column] == [column] and case.lower[column] == [] for column in range(order))
    return case


def maxima_case():
    """Column maxima of a fast lane held back by the monitor's queue.

    Lane 1 gathers and drains column A with 60 L entries. While it drains,
    lane 3, which holds one L entry of each of the columns B to E, drains
    A to D, scales A and reaches the drain of E with four maxima queued,
    because column A is judged only when lane 1's maximum arrives. The
    drain of E must wait for a credit. Column E alone requests re-pivoting,
    so a maximum lost or judged with another column moves the request.
    """
    rng = random.Random(43)
    slow_lane, fast_lane, pivot_lane = 1, 3, 0
    lane_of = []

    def new_row(lane):
        lane_of.append(lane)
        return len(lane_of) - 1

    heads = [new_row(pivot_lane) for _ in range(5)]
    slow_rows = [new_row(slow_lane) for _ in range(60)]
    fast_rows = [new_row(fast_lane) for _ in range(4)]
    order = len(lane_of)

    values = {}
    for row in range(order):
        values[(row, row)] = rng.choice([-1.0, 1.0]) * rng.uniform(2.0, 4.0)
    for row in slow_rows:
        values[(row, heads[0])] = rng.uniform(-1.0, 1.0)
    for row, column in zip(fast_rows[:3], heads[1:4]):
        values[(row, column)] = rng.uniform(-1.0, 1.0)
    values[(fast_rows[3], heads[4])] = rng.choice([-1.0, 1.0]) * rng.uniform(500.0, 1000.0)

    upper, lower = symbolic(order, columns_of(order, set(values)))
    case = Case("maxima", upper, lower, lane_of, slots_of(lane_of), to_bits(values))
    check_capacity(case)

    program = DirectedProgram(case)
    gather, pivot, drain, scale = program.gather, program.pivot, program.drain, program.scale

    a, b, c, d, e = heads
    gather(a, 0)
    gather(b, 1)
    pivot(a, 0)
    pivot(b, 1)
    drain(a, 0)
    drain(b, 1)
    gather(c, 0)
    gather(d, 1)
    pivot(c, 0)
    drain(c, 0)
    pivot(d, 1)
    drain(d, 1)
    scale(a)
    gather(e, 0)
    pivot(e, 0)
    drain(e, 0)
    for column in (b, c, d, e):
        scale(column)

    program.alone_pairs(slow_rows + fast_rows)
    case.set_program(program.ops)

    assert all(upper[row] == [row] for row in range(order))
    assert [row for row in lower[a] if lane_of[row] == slow_lane] == slow_rows
    assert all(lower[column] == [row] for row, column in zip(fast_rows, heads[1:]))
    return case


def stalled_case():
    """A scale read of a drained value held in AG behind a stalled pivot read.

    Lane 0 holds one L entry of column K, which update (Q, K) has changed
    since the load, and six L entries of column M, the last of them the
    diagonal of column J. It gathers J with 36 entries, so the reciprocal
    of K is ready when it drains K, runs update (M, J), pivot J and scale K
    back to back, and reaches drain J next. Pivot J reads the slot that the
    last update entry writes, so it stalls in RA while scale K waits in AG,
    and the drained value of K must still come from the write buffer.
    """
    rng = random.Random(47)
    fillers = 30
    q, m, k, j = 0, 1, 2, 3
    lane_of = [3, 1, 2, 0]

    def new_row():
        lane_of.append(0)
        return len(lane_of) - 1

    row_k = new_row()
    rows_m = [new_row() for _ in range(5)]
    filler_rows = [new_row() for _ in range(fillers)]
    order = len(lane_of)

    entries = {(i, i) for i in range(order)}
    entries |= {(row_k, q), (q, k), (m, j)}
    entries |= {(row, m) for row in rows_m + [j]}
    entries |= {(row, j) for row in filler_rows}
    matrix = dominant(order, entries, rng)

    # Row J goes last among the L entries of M in lane 0, so that the last
    # update entry writes the slot that pivot J reads
    upper, lower = symbolic(order, columns_of(order, entries))
    lower[m] = [row for row in lower[m] if row != j] + [j]

    slot_of = slots_of(lane_of)
    case = Case("stalled", upper, lower, lane_of, slot_of, to_bits(matrix))
    check_capacity(case)

    program = DirectedProgram(case)
    program.alone(q, 0)
    program.alone(m, 1)
    program.scale(q)
    program.scale(m)

    # Directed sequence
    program.gather(k, 0)
    program.update(q, k, 0)
    program.gather(j, 1)
    program.pivot(k, 0)
    program.drain(k, 0)
    program.update(m, j, 1)
    program.pivot(j, 1)
    program.scale(k)
    program.drain(j, 1)
    program.scale(j)

    tail = list(range(j + 1, order))
    program.alone_pairs(tail)
    case.set_program(program.ops)

    # The sequence rests on these pattern facts
    assert len(tail) % 2 == 0
    assert upper[k] == [q, k] and upper[j] == [m, j]
    assert [row for row in lower[k] if lane_of[row] == 0] == [row_k]
    assert [row for row in lower[m] if lane_of[row] == 0] == rows_m + [j]
    assert all(upper[row] == [row] and lower[row] == [] for row in tail)
    return case


def near_midpoint_pivots(rng, count):
    """Pivot mantissas whose reciprocal lies close to a rounding point.

    Half of them fall just above or below a midpoint between two doubles
    and half just next to a double, where the quotient's last digits alone
    cannot tell the rounding direction.
    """
    found = []
    targets = [(0.5, 0.003), (0.497, 0.003), (0.0, 0.003), (0.997, 0.003)]
    while len(found) < count:
        low, width = targets[len(found) % len(targets)]
        mantissa = fp64.HIDDEN | rng.getrandbits(52)
        fraction = ((1 << 105) % mantissa) / mantissa
        if low <= fraction < low + width:
            exponent = 1023 + rng.randint(-3, 3)
            found.append((rng.getrandbits(1) << 63) | (exponent << 52) | (mantissa & fp64.FRAC))
    return found


def put_growth_column(matrix, rng, column, lane, shift, pivot, by_lane):
    """Growth column that fails the rule by one unit in the last place in one lane."""
    matrix[(column, column)] = pivot
    edge = (pivot & ~fp64.SIGN) + (shift << 52)
    for q in range(N_LANE):
        rows = by_lane[q]
        matrix[(rows[0], column)] = (edge + 1) | fp64.SIGN if q == lane else edge
        for row in rows[1:]:
            matrix[(row, column)] = fp64.bits(rng.uniform(-1.0, 1.0))


def put_dense_border(matrix, rng, border):
    for row in border:
        for column in border:
            matrix[(row, column)] = fp64.bits(rng.uniform(-1.0, 1.0))
        matrix[(row, row)] = fp64.bits(rng.choice([-1.0, 1.0]) * rng.uniform(60.0, 80.0))


def add_sweep(case, growth, zero_pivot):
    """Shift sweep of the growth columns, checked on the engine."""
    case.sweep = [(shift, column) for column, _, shift, _ in growth] + [(9, zero_pivot)]
    for shift, column in case.sweep:
        trial = copy.copy(case)
        trial.growth_shift = shift
        assert engine.run_case(trial).repivot_col == column, (shift, column)


def corner_case():
    """Special values, reciprocal rounding, growth margins and slot stalls.

    Columns 0 to 8 interleave feeder columns with four growth columns, each
    failing the growth rule by one unit in the last place in one lane only
    (lane 0 at shift 5, lane 2 at 6, lane 3 at 7, lane 1 at 8), and column 4,
    which has no L entry in lane 2. The feeders carry pivots whose
    reciprocals sit next to rounding points and L entries on every border
    row, and every border column uses every feeder, so each lane runs
    back-to-back updates on the same few slots. The special columns follow
    (zero, subnormal, infinite and NaN pivots, overflow and flush to zero of
    the scale, and reciprocals of a power of two and of a rounded-up
    quotient that both flush to zero). No update uses a growth or special
    column.
    """
    rng = random.Random(29)
    hard = [fp64.bits(3.0), fp64.bits(5.0), fp64.bits(7.0), 0x3FF0000000000001,
            0x3FFFFFFFFFFFFFFF, 0x3FF5555555555555, fp64.bits(-3.0), fp64.bits(-7.0),
            fp64.bits(10.0), fp64.bits(1.1)]
    feeder_pivots = hard + near_midpoint_pivots(rng, 16)
    growth = [(1, 0, 5, fp64.bits(1.25)), (3, 2, 6, fp64.bits(-3.0)),
              (6, 3, 7, fp64.bits(1.75)), (8, 1, 8, fp64.bits(0.625))]
    specials = [
        (0,                   [-1.5, 2.0, 0.0, -0.25, -4.0, -8.0, 1.0, -0.5]),
        (fp64.SIGN,           [3.0, -1.0]),
        (0x000F000000000000,  [-2.0, 5.0]),
        (fp64.INF,            [-2.0, 3.0]),
        (fp64.QNAN | 5,       [1.0, -1.0]),
        (fp64.bits(2.0 ** -1000), [-2.0 ** 100, 2.0 ** -30, 2.0 ** 30, -2.0 ** 60]),
        (fp64.bits(2.0 ** 1000), [2.0 ** -100, -2.0 ** -100, -1.0]),
        (fp64.bits(1.5 * 2.0 ** 1023), [-3.0, 4.0]),
        (fp64.bits(2.0 ** 1023), [3.0, -0.5]),
        (fp64.bits(-1.25 * 2.0 ** 1022), [1.0, 2.0 ** 900]),
    ]
    growth_columns = {column for column, _, _, _ in growth}
    spare = 4
    head = len(feeder_pivots) + len(growth) + 1
    first_special = head
    border_lanes = [0, 0, 0, 1, 1, 2, 3, 3]
    order = head + len(specials) + len(border_lanes)
    border = list(range(order - len(border_lanes), order))
    lane_of = [0] * order
    matrix = {}

    # Feeders, growth columns and column 4 in pivot order
    feeders = iter(feeder_pivots)
    by_lane = {lane: [row for row, q in zip(border, border_lanes) if q == lane] for lane in range(N_LANE)}
    for column in range(head):
        lane_of[column] = column % N_LANE
        if column in growth_columns:
            _, lane, shift, pivot = next(item for item in growth if item[0] == column)
            put_growth_column(matrix, rng, column, lane, shift, pivot, by_lane)
        elif column == spare:
            lane_of[column] = 2
            matrix[(column, column)] = fp64.bits(0.25)
            for row, q in zip(border, border_lanes):
                if q != 2:
                    matrix[(row, column)] = fp64.bits(rng.uniform(-2.0 ** -6, 2.0 ** -6))
        else:
            matrix[(column, column)] = next(feeders)
            for position, row in enumerate(border):
                value = rng.uniform(-1.0, 1.0)
                if position == column % len(border):
                    value = 1.0 if column % 2 else -1.0
                matrix[(row, column)] = fp64.bits(value)
                matrix[(column, row)] = fp64.bits(rng.uniform(-1.0, 1.0))

    # Special columns, L entries spread over the border lanes
    for index, (pivot, lower) in enumerate(specials):
        column = head + index
        lane_of[column] = index % N_LANE
        matrix[(column, column)] = pivot
        for position, value in enumerate(lower):
            row = border[(index + 3 * position) % len(border)]
            matrix[(row, column)] = fp64.bits(value)

    # Dense border with a dominant diagonal
    for row, lane in zip(border, border_lanes):
        lane_of[row] = lane
    put_dense_border(matrix, rng, border)

    entries = set(matrix)
    upper, lower = symbolic(order, columns_of(order, entries))
    case = Case("corner", upper, lower, lane_of, slots_of(lane_of), matrix)
    check_capacity(case)
    case.growth_shift = 5
    case.finite = False
    schedule(case)

    # The growth sweep rests on these facts
    for column in list(growth_columns) + [spare] + list(range(first_special, first_special + len(specials))):
        assert upper[column] == [column], column
    add_sweep(case, growth, first_special)
    return case


def growth_case():
    """The growth columns of the corner case alone, for the shift sweep.

    Columns 0 to 3 each fail the growth rule by one unit in the last place
    in one lane only, at shifts 5 to 8, and column 4 has a zero pivot, which
    fails at every shift. The eight border rows close the pattern.
    """
    rng = random.Random(37)
    growth = [(0, 0, 5, fp64.bits(1.25)), (1, 2, 6, fp64.bits(-3.0)),
              (2, 3, 7, fp64.bits(1.75)), (3, 1, 8, fp64.bits(0.625))]
    zero = len(growth)
    border_lanes = [0, 0, 0, 1, 1, 2, 3, 3]
    order = zero + 1 + len(border_lanes)
    border = list(range(zero + 1, order))
    lane_of = [column % N_LANE for column in range(zero + 1)] + border_lanes
    by_lane = {lane: [row for row, q in zip(border, border_lanes) if q == lane] for lane in range(N_LANE)}
    matrix = {}

    for column, lane, shift, pivot in growth:
        put_growth_column(matrix, rng, column, lane, shift, pivot, by_lane)
    matrix[(zero, zero)] = 0
    matrix[(border[1], zero)] = fp64.bits(-1.5)
    matrix[(border[6], zero)] = fp64.bits(2.0)
    put_dense_border(matrix, rng, border)

    upper, lower = symbolic(order, columns_of(order, set(matrix)))
    case = Case("growth", upper, lower, lane_of, slots_of(lane_of), matrix)
    check_capacity(case)
    case.growth_shift = 5
    case.finite = False
    schedule(case)

    # Shift sweep
    add_sweep(case, growth, zero)
    return case


def growth_variants(case):
    """The growth case at the other shifts of its sweep."""
    variants = []
    for shift, column in case.sweep[1:]:
        variant = copy.copy(case)
        variant.name = f"growth_s{shift}"
        variant.growth_shift = shift
        variants.append(variant)
    return variants


def build_all():
    workload = workload_case()
    return [workload, banded_case(workload.order, workload.nonzeros), full_case(),
            hazard_case(), lanes_case(), handover_case(), maxima_case(), stalled_case(), repivot_case(), perr_case(), small_case()] + corner_family()


def corner_family():
    growth = growth_case()
    return [corner_case(), growth] + growth_variants(growth)


# -----------------------------------------------------------------------------
# Writer
# -----------------------------------------------------------------------------

def write_lines(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_case(case, result):
    folder = os.path.join(CASES, case.name)
    os.makedirs(folder, exist_ok=True)
    factors = sum(len(lane) for lane in result.factors)
    meta = [0] * 16
    meta[0] = len(case.program)
    meta[1] = case.nonzeros
    meta[2] = result.multiply_subtracts
    meta[3] = 0xFFFFFFFF if result.repivot_col is None else result.repivot_col
    meta[4] = case.order
    meta[5] = case.nonzeros
    meta[6] = factors
    meta[7] = case.growth_shift
    meta[8] = result.status
    meta[9] = result.err_addr
    meta[10] = case.parity_fault
    meta[11] = getattr(case, "handover_gap", 0)
    write_lines(os.path.join(folder, "meta.hex"), meta, 8)
    write_lines(os.path.join(folder, "ops.hex"), case.program, 8)
    write_lines(os.path.join(folder, "values.hex"), case.beats(), 32)
    for lane in range(N_LANE):
        write_lines(os.path.join(folder, f"pat_{lane}_0.hex"), case.slot_words(lane), 16)
        write_lines(os.path.join(folder, f"pat_{lane}_1.hex"), case.table_words(lane), 16)
        expect = [0] * ENTRIES_LANE
        info = [0] * ENTRIES_LANE
        for entry, column, kind, value in result.factors[lane]:
            expect[entry] = value
            info[entry] = (1 << 31) | (kind << 30) | column
        write_lines(os.path.join(folder, f"expect_{lane}.hex"), expect, 16)
        write_lines(os.path.join(folder, f"expmeta_{lane}.hex"), info, 8)


def describe(case, result):
    lanes = "/".join(str(len(entries)) for entries in case.entries)
    rows = "/".join(str(case.lane_of.count(lane)) for lane in range(N_LANE))
    return (f"{case.name:9s} order {case.order:3d}  nonzeros {case.nonzeros:4d} ({lanes}, rows {rows})  "
            f"ops {len(case.program):4d}  multiply-subtracts {result.multiply_subtracts:6d}  "
            f"chained {chained_share(case.upper):.3f}  status {result.status:02x}")


GENERATED_NOTE = """\
Every file below this folder is written by

    python3 model/gen_cases.py

and is rewritten byte for byte on every run. Edit the generator, never the files.
"""


def main(arguments):
    cases = build_all()
    for case in cases:
        engine.check_program(case) if not case.parity_fault else None
        result = engine.run_case(case)
        print(describe(case, result))
        if "--list" not in arguments:
            write_case(case, result)
    if "--list" not in arguments:
        with open(os.path.join(CASES, "GENERATED.txt"), "w") as handle:
            handle.write(GENERATED_NOTE)


if __name__ == "__main__":
    main(sys.argv[1:])
