# -----------------------------------------------------------------------------
# gen_variants.py    Program variants with explicit multiplier sends
# -----------------------------------------------------------------------------

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from engine import END, GATHER, OPS, SCALE, UPDATE  # noqa: E402

SEND = 6


def with_sends(case, depth, ops=None):
    """Insert one send (6, bank, j, lane, slot) ahead of every update.

    A send goes right after the last update of its column that writes its
    row, or after the gather. Send n + depth of a source waits behind the
    update that takes value n, because the source lane takes its own values
    in program order and would otherwise block on a full source queue.
    """
    ops = list(case.ops if ops is None else ops)
    owner = {}
    gathered = {}
    last_writer = {}
    consumers = {}
    for index, op in enumerate(ops):
        opcode, bank, column = op[:3]
        if opcode == GATHER:
            owner[bank] = column
            gathered[column] = index
        elif opcode == UPDATE:
            target = owner[bank]
            for row in case.lower[column]:
                last_writer[(target, row)] = index
            consumers.setdefault(op[3], []).append(index)

    after = {}
    for source, updates in consumers.items():
        placed = []
        for n, index in enumerate(updates):
            bank, k = ops[index][1], ops[index][2]
            target = owner_at(ops, index, bank)
            position = last_writer_before(last_writer, target, k, index, gathered[target])
            if placed:
                position = max(position, placed[-1])
            if n >= depth:
                position = max(position, updates[n - depth])
            placed.append(position)
            send = (SEND, bank, target, case.lane_of[k], case.slot_of[k])
            after.setdefault(position, []).append(send)

    program = []
    for index, op in enumerate(ops):
        program.append(op)
        program.extend(after.get(index, []))
    return program


def owner_at(ops, index, bank):
    for back in range(index, -1, -1):
        if ops[back][0] == GATHER and ops[back][1] == bank:
            return ops[back][2]
    raise ValueError(f"update at {index} on a bank without a gather")


def last_writer_before(last_writer, column, row, index, gather):
    """Last update of column that writes row; the final writer precedes index."""
    position = last_writer.get((column, row), gather)
    if position >= index:
        raise ValueError(f"row {row} of column {column} written after its own update")
    return position


def with_scale_banks(ops):
    """Scale j carries the bank of column j, so it joins that bank's stream."""
    bank_of = {}
    program = []
    for op in ops:
        if op[0] == GATHER:
            bank_of[op[2]] = op[1]
        if op[0] == SCALE:
            op = (SCALE, bank_of[op[2]], op[2], 0, 0)
        program.append(op)
    return program


def check_sends(case, ops, depth):
    """Return the broken send rules of a program, empty if it is sound."""
    failures = []
    owner = {}
    written = {}
    sends = {}
    taken = {}
    pending = {}
    for index, op in enumerate(ops):
        opcode, bank, column, lane, slot = op
        if opcode == END:
            break
        if opcode == GATHER:
            owner[bank] = column
            written[column] = set()
        elif opcode == SEND:
            if owner.get(bank) != column:
                failures.append(f"{index}: send of column {column} on a bank it does not own")
                continue
            rows = [row for row in case.upper[column][:-1]
                    if (case.lane_of[row], case.slot_of[row]) == (lane, slot)]
            row = rows[0] if rows else None
            if row is None:
                failures.append(f"{index}: send of a slot outside column {column}")
                continue
            if any(row in case.lower[k] for k in case.upper[column] if k < row
                   and k not in written[column]):
                failures.append(f"{index}: send of u({row},{column}) before its last update")
            queue = pending.setdefault(lane, [])
            if len(queue) - taken.get(lane, 0) >= depth:
                failures.append(f"{index}: send beyond the source queue depth of lane {lane}")
            queue.append((row, column))
            sends[lane] = sends.get(lane, 0) + 1
        elif opcode == UPDATE:
            target = owner[bank]
            queue = pending.get(lane, [])
            n = taken.get(lane, 0)
            if n >= len(queue) or queue[n] != (column, target):
                failures.append(f"{index}: update ({column},{target}) takes no matching send")
            taken[lane] = n + 1
            written[target].add(column)
    return failures


if __name__ == "__main__":
    import gen_cases
    workload = gen_cases.workload_case()
    banded = gen_cases.banded_case(workload.order, workload.nonzeros)
    for case in (workload, banded):
        for depth in (1, 2, 4):
            program = with_sends(case, depth)
            failures = check_sends(case, program, depth)
            room = "fits" if len(program) <= OPS else f"over {OPS}"
            print(f"{case.name:9s} depth {depth}  operations {len(program):5d} ({room})  "
                  f"sends {sum(op[0] == SEND for op in program):5d}  broken rules {len(failures)}")
            for line in failures[:4]:
                print("   ", line)
