# -----------------------------------------------------------------------------
# perf.py    Cycle-level performance model of lanes and top
# -----------------------------------------------------------------------------
"""Cycle-level model of the sequencer, four lanes, crossbar and pivot unit.

``python3 model/perf.py`` prints the loop budgets, FIGURE lines and the rate
table of the workload and banded cases at every forwarding-buffer depth,
then the bottleneck attempts. ``--quick`` prints the table only, and
``--variant NAME ...`` prints the microarchitecture variants (all without names).

Rate is multiply-subtracts (update and scale entries) per cycle, counted
from the first operation the sequencer issues to the last factor accepted,
with the factors stream always ready.
"""

import heapq
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import gen_variants  # noqa: E402
from engine import DRAIN, END, GATHER, N_LANE, PIVOT, SCALE, UPDATE  # noqa: E402

# -----------------------------------------------------------------------------
# Timing
# -----------------------------------------------------------------------------

# Entry stages from issue (OP) at cycle t
STAGE_RV       = 2     # value and pattern read
STAGE_RA       = 3     # accumulator read, forwarding match
STAGE_RESULT   = 9     # first cycle a dependent RA can use the result
GATHER_READY   = 4     # gather write readable by an RA
DRAIN_WRITE    = 4     # drain value enters the write buffer
SCALE_WRITE    = 9     # scaled value enters the write buffer

# Register hops
XBAR_HOPS      = 2     # output register, top crossbar register
TAKE_TO_ISSUE  = 1     # partition input register
PIVOT_HOPS     = 2     # output register, pivot unit input register
RETURN_HOPS    = 1     # reciprocal queue head register; the input register is the take
CREDIT_DELAY   = 2


class Params:
    def __init__(self, **changes):
        self.fwd_depth = 16
        self.opq_depth = 8
        self.recip_cycles = 20
        self.recip_pipelined = False
        self.write_buffer = 12
        self.factor_buffer = 12
        self.top_fifo = 4
        self.pivot_credits = 2
        self.read_ahead = False
        self.xbar_depth = 1
        self.streams = 1
        self.filter_sends = True
        self.send_capture = False
        self.pivot_capture = False
        self.scale_stream = False
        for key, value in changes.items():
            if not hasattr(self, key):
                raise KeyError(key)
            setattr(self, key, value)


def loop_budgets(params):
    """Loop lengths in cycles, issue to dependent issue."""
    slot = STAGE_RESULT
    multiplier = STAGE_RESULT + XBAR_HOPS + TAKE_TO_ISSUE
    column = (STAGE_RESULT + PIVOT_HOPS + params.recip_cycles + RETURN_HOPS + TAKE_TO_ISSUE
              + SCALE_WRITE + 1)
    return slot, multiplier, column


# -----------------------------------------------------------------------------
# Lane
# -----------------------------------------------------------------------------

class Lane:
    def __init__(self, model, index):
        self.model = model
        self.index = index
        self.queue = deque()
        self.current = None
        self.ready = [[0] * 128 for _ in range(model.banks)]
        self.last_write = [-1] * model.banks
        self.fwd_free = [0] * model.banks
        self.bank_free = [0] * model.banks
        self.fwd = []
        self.scale_write = {}
        self.write_buffer = deque()
        self.write_reserved = 0
        self.factors = deque()
        self.factor_reserved = 0
        self.top_credits = model.params.top_fifo
        self.credit_returns = deque()
        self.pivot_credits = model.params.pivot_credits
        self.reads = {}
        self.taken = {}
        self.scales_done = 0
        self.ended = False
        self.stalls = {}
        self.entries = 0

    def stall(self, cause):
        self.stalls[cause] = self.stalls.get(cause, 0) + 1

    def start(self, now):
        index = self.queue.popleft()[1]
        op = self.model.ops[index]
        self.model.credit_return(self.index, now + CREDIT_DELAY)
        state = {"index": index, "op": op, "position": 0, "go": None}
        opcode, bank, column = op[0], op[1], op[2]
        start, upper, lower = self.model.case.table[self.index][column]
        if opcode in (GATHER, DRAIN):
            state["list"] = list(range(start, start + upper + lower))
            state["upper"] = upper
        elif opcode in (UPDATE, SCALE):
            state["list"] = list(range(start + upper, start + upper + lower))
        else:
            state["list"] = []
        self.current = state

    def step(self, now):
        model = self.model
        self.egress(now)
        if self.ended:
            return
        if model.params.read_ahead:
            self.read_ahead(now)
        if self.current is None:
            if not self.queue or self.queue[0][0] > now:
                self.stall("queue")
                return
            self.start(now)
        self.take_ahead(now)

        state = self.current
        opcode, bank, column, source, slot = state["op"]
        handler = {GATHER: self.gather, UPDATE: self.update, PIVOT: self.pivot,
                   DRAIN: self.drain, SCALE: self.scale, END: self.end}[opcode]
        if handler(now, state, bank, column, source, slot):
            self.current = None

    def egress(self, now):
        model = self.model

        # Egress and write buffer
        while self.credit_returns and self.credit_returns[0] <= now:
            self.credit_returns.popleft()
            self.top_credits += 1
        if self.factors and self.factors[0] <= now and self.top_credits:
            self.factors.popleft()
            self.factor_reserved -= 1
            self.top_credits -= 1
            model.top_fifo[self.index].append(now + 1)
        if self.write_buffer and self.write_buffer[0][0] <= now \
                and self.write_buffer[0][1] != self.reads.get(now):
            self.write_buffer.popleft()
            self.write_reserved -= 1
        self.reads.pop(now - 1, None)

    # Crossbar

    def send(self, now, index, bank, slot):
        model = self.model
        cross = model.crossbar[self.index]
        if cross["index"] is not None or cross["free"] > now:
            return "xbar"
        if self.ready[bank][slot] > now:
            return "multiplier slot"
        cross.update(index=index, valid=now + XBAR_HOPS, takers=set())
        model.sent.add(index)
        return None

    def read_ahead(self, now):
        if not self.queue or self.current is None:
            return
        index = self.queue[0][1]
        op = self.model.ops[index]
        if op[0] != UPDATE or op[3] != self.index or index in self.model.sent:
            return
        if self.current["op"][1] == op[1] and self.current["position"] < len(self.current["list"]):
            return
        self.send(now, index, op[1], op[4])

    def take(self, now, index, source):
        model = self.model
        cross = model.crossbar[source]
        if cross["index"] != index or cross["valid"] > now or self.index in cross["takers"]:
            return False
        cross["takers"].add(self.index)
        self.taken[index] = now + TAKE_TO_ISSUE
        if len(cross["takers"]) == N_LANE:
            cross["index"] = None
            cross["free"] = now + CREDIT_DELAY
        return True

    def take_ahead(self, now):
        """The input register can take the multiplier of the next update early."""
        if self.queue and self.queue[0][0] <= now:
            index = self.queue[0][1]
            op = self.model.ops[index]
            if op[0] == UPDATE and index not in self.taken:
                self.take(now, index, op[3])

    # Operations

    def gather(self, now, state, bank, column, source, slot):
        if now < self.bank_free[bank]:
            self.stall("bank")
            return False
        if not state["list"]:
            return True
        entry = state["list"][state["position"]]
        target = self.model.slot_of[self.index][entry]
        self.reads[now + STAGE_RV] = entry & 7
        self.ready[bank][target] = now + GATHER_READY
        self.last_write[bank] = max(now + STAGE_RA, self.last_write[bank] + 1)
        state["position"] += 1
        return state["position"] == len(state["list"])

    def update(self, now, state, bank, column, source, slot):
        model = self.model
        index = state["index"]
        if source == self.index and index not in model.sent:
            cause = self.send(now, index, bank, slot)
            if cause:
                self.stall(cause)
                return False
        if index not in self.taken:
            if not self.take(now, index, source):
                self.stall("multiplier")
                return False
            if not state["list"]:
                return True
            self.stall("multiplier")
            return False
        if now < self.taken[index]:
            self.stall("multiplier")
            return False
        if not state["list"]:
            del self.taken[index]
            return True
        if now <= self.scale_write.get(column, -1):
            self.stall("scale write")
            return False
        entry = state["list"][state["position"]]
        target = model.slot_of[self.index][entry]
        if self.ready[bank][target] > now + STAGE_RA:
            self.stall("slot")
            return False
        while self.fwd and self.fwd[0] <= now + STAGE_RA:
            heapq.heappop(self.fwd)
        if len(self.fwd) >= model.params.fwd_depth:
            self.stall("forwarding full")
            return False

        write = max(now + STAGE_RESULT, self.last_write[bank] + 1)
        self.last_write[bank] = write
        self.ready[bank][target] = now + STAGE_RESULT
        heapq.heappush(self.fwd, write + 1)
        self.fwd_free[bank] = max(self.fwd_free[bank], write + 1)
        model.occupancy(self.index, now + STAGE_RA, write + 1)
        self.reads[now + STAGE_RV] = entry & 7
        self.entries += 1
        state["position"] += 1
        if state["position"] == len(state["list"]):
            del self.taken[index]
            return True
        return False

    def pivot(self, now, state, bank, column, source, slot):
        if source != self.index:
            return True
        return self.launch_pivot(now, state, bank, slot)

    def launch_pivot(self, now, state, bank, slot, capture=False):
        ready = self.ready[bank][slot]
        if ready > now and not capture:
            self.stall("pivot slot")
            return False
        if not self.pivot_credits:
            self.stall("pivot credit")
            return False
        self.pivot_credits -= 1

        # A captured value leaves from the last stage and skips the accumulator read
        arrival = now + PIVOT_HOPS if ready <= now else ready - 1 + PIVOT_HOPS
        self.model.pivot_arrive(state["index"], self.index, arrival)
        return True

    def drain(self, now, state, bank, column, source, slot):
        entries = state["list"]
        if entries:
            entry = entries[state["position"]]
            target = self.model.slot_of[self.index][entry]
            factor = state["position"] < state["upper"]
            if self.ready[bank][target] > now + STAGE_RA:
                self.stall("slot")
                return False
            if self.write_reserved >= self.model.params.write_buffer:
                self.stall("write buffer")
                return False
            if factor and self.factor_reserved >= self.model.params.factor_buffer:
                self.stall("egress")
                return False
            self.write_reserved += 1
            self.write_buffer.append((now + DRAIN_WRITE, entry & 7))
            if factor:
                self.factor_reserved += 1
                self.factors.append(now + DRAIN_WRITE)
            state["position"] += 1
            if state["position"] < len(entries):
                return False
        self.bank_free[bank] = max(now + STAGE_RA + 1, self.last_write[bank] + 1,
                                   self.fwd_free[bank])
        return True

    def scale(self, now, state, bank, column, source, slot):
        model = self.model
        if state["go"] is None:
            head = model.reciprocals[0] if model.reciprocals else None
            if head is None or head["seq"] != self.scales_done or head["visible"] > now \
                    or self.index in head["takers"]:
                self.stall("reciprocal")
                return False
            head["takers"].add(self.index)
            if len(head["takers"]) == N_LANE:
                model.reciprocals.popleft()
                if model.reciprocals:
                    model.reciprocals[0]["visible"] = max(model.reciprocals[0]["visible"], now + 1)
            self.scales_done += 1
            state["go"] = now + TAKE_TO_ISSUE
            if not state["list"]:
                return True
            self.stall("reciprocal")
            return False
        if now < state["go"]:
            self.stall("reciprocal")
            return False
        if self.write_reserved >= model.params.write_buffer:
            self.stall("write buffer")
            return False
        if self.factor_reserved >= model.params.factor_buffer:
            self.stall("egress")
            return False
        entry = state["list"][state["position"]]
        self.reads[now + STAGE_RV] = entry & 7
        self.write_reserved += 1
        self.write_buffer.append((now + SCALE_WRITE, entry & 7))
        self.factor_reserved += 1
        self.factors.append(now + SCALE_WRITE)
        self.scale_write[column] = now + SCALE_WRITE
        self.entries += 1
        state["position"] += 1
        return state["position"] == len(state["list"])

    def end(self, now, state, bank, column, source, slot):
        self.ended = True
        return True


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

class Model:
    lane_class = Lane

    def __init__(self, case, params, ops=None, banks=2):
        self.case = case
        self.params = params
        self.banks = banks
        self.ops = list(ops if ops is not None else case.ops)
        self.slot_of = [[case.slot_of[row] for column, row, kind in case.entries[lane]]
                        for lane in range(N_LANE)]
        self.lanes = [self.lane_class(self, lane) for lane in range(N_LANE)]
        self.crossbar = [{"index": None, "valid": 0, "free": 0, "takers": set()}
                         for _ in range(N_LANE)]
        self.sent = set()
        self.top_fifo = [deque() for _ in range(N_LANE)]
        self.credits = [params.opq_depth] * N_LANE
        self.returns = []
        self.reciprocals = deque()
        self.pivot_queue = {}
        self.pivot_seq = {}
        for index, op in enumerate(self.ops):
            if op[0] == PIVOT:
                self.pivot_seq[index] = len(self.pivot_seq)
        self.next_pivot = 0
        self.unit_free = 0
        self.in_flight = [[] for _ in range(N_LANE)]

    def deliver(self, lane, now, index):
        self.credits[lane] -= 1
        self.lanes[lane].queue.append((now + 1, index))

    def credit_return(self, lane, when):
        heapq.heappush(self.returns, (when, lane))

    def pivot_arrive(self, index, lane, when):
        self.pivot_queue[self.pivot_seq[index]] = (when, lane)

    def occupancy(self, lane, first, last):
        self.in_flight[lane].append((first, last))

    def run(self, limit=2_000_000):
        pc = 0
        fetching = True
        first = None
        last_accept = None
        rotate = 0
        accepted = 0
        now = 0
        while True:

            # Factors stream, one beat a cycle
            for step in range(N_LANE):
                lane = (rotate + step) % N_LANE
                fifo = self.top_fifo[lane]
                if fifo and fifo[0] <= now:
                    fifo.popleft()
                    self.lanes[lane].credit_returns.append(now + CREDIT_DELAY)
                    accepted += 1
                    last_accept = now
                    rotate = lane + 1
                    break

            # Pivot unit in pivot order
            arrival = self.pivot_queue.get(self.next_pivot)
            if arrival and arrival[0] <= now and self.unit_free <= now:
                del self.pivot_queue[self.next_pivot]
                busy = 1 if self.params.recip_pipelined else self.params.recip_cycles
                self.unit_free = now + busy
                visible = now + self.params.recip_cycles + RETURN_HOPS
                self.reciprocals.append({"seq": self.next_pivot, "visible": visible,
                                         "takers": set()})
                heapq.heappush(self.returns, (now + CREDIT_DELAY, N_LANE + arrival[1]))
                self.next_pivot += 1

            for lane in self.lanes:
                lane.step(now)

            # Sequencer broadcast
            while self.returns and self.returns[0][0] <= now:
                when, lane = heapq.heappop(self.returns)
                if lane >= N_LANE:
                    self.lanes[lane - N_LANE].pivot_credits += 1
                else:
                    self.credits[lane] += 1
            if fetching and min(self.credits) > 0:
                for lane in range(N_LANE):
                    self.deliver(lane, now, pc)
                if first is None:
                    first = now
                fetching = self.ops[pc][0] != END
                pc += 1

            if all(lane.ended and not lane.factors for lane in self.lanes) \
                    and not any(self.top_fifo):
                break
            now += 1
            if now > limit:
                raise RuntimeError(f"{self.case.name}: no end after {limit} cycles")
        return self.report(first, last_accept)

    def report(self, first, last):
        cycles = last - first + 1
        entries = sum(lane.entries for lane in self.lanes)
        stalls = {}
        for lane in self.lanes:
            for cause, count in lane.stalls.items():
                stalls[cause] = stalls.get(cause, 0) + count
        peak = 0
        mean = 0.0
        for intervals in self.in_flight:
            events = []
            for start, stop in intervals:
                events.append((start, 1))
                events.append((stop, -1))
            events.sort()
            level = 0
            for _, change in events:
                level += change
                peak = max(peak, level)
            mean += sum(stop - start for start, stop in intervals) / cycles
        return {"cycles": cycles, "entries": entries, "rate": entries / cycles,
                "peak": peak, "mean": mean / N_LANE, "stalls": stalls}


def simulate(case, ops=None, banks=2, **changes):
    return Model(case, Params(**changes), ops, banks).run()


# -----------------------------------------------------------------------------
# Variants
# -----------------------------------------------------------------------------

SEND = gen_variants.SEND


class SourceQueue:
    """Multipliers of one source in the top, each lane with its own read pointer."""

    def __init__(self, depth):
        self.depth = depth
        self.entries = deque()
        self.releases = []
        self.last_valid = -1

    def room(self, now):
        self.releases = [when for when in self.releases if when > now]
        return len(self.entries) + len(self.releases) < self.depth

    def push(self, number, valid):
        valid = max(valid, self.last_valid + 1)
        self.entries.append({"number": number, "valid": valid, "takers": set()})
        self.last_valid = valid


class ScaleWrites(dict):
    """Last scale write of each column, infinite until the whole scale issued."""

    def __init__(self):
        super().__init__()
        self.finished = set()

    def get(self, column, default=None):
        if column not in self.finished:
            return float("inf")
        return super().get(column, default)


class VariantLane(Lane):
    def __init__(self, model, index):
        super().__init__(model, index)
        self.currents = {}
        self.next_take = [0] * N_LANE
        self.pivots_done = 0
        self.drains_done = 0
        self.sends_done = 0
        self.scale_write = ScaleWrites()
        self.cause = None
        self.busy = 0

    def stall(self, cause):
        self.cause = cause

    def stream_of(self, op):
        params = self.model.params
        if op[0] == END:
            return "end"
        if op[0] == SCALE and params.scale_stream:
            return "scale"
        return op[1] if params.streams > 1 else 0

    def start_streams(self, now):
        seen = set(self.currents)
        for arrival, index in list(self.queue):
            if arrival > now:
                break
            op = self.model.ops[index]
            stream = self.stream_of(op)
            if stream == "end" and (self.currents or self.queue[0][1] != index):
                break
            if stream not in seen:
                self.queue.remove((arrival, index))
                self.model.credit_return(self.index, now + CREDIT_DELAY)
                state = {"index": index, "op": op, "position": 0, "go": None}
                start, upper, lower = self.model.case.table[self.index][op[2]]
                if op[0] in (GATHER, DRAIN):
                    state["list"] = list(range(start, start + upper + lower))
                    state["upper"] = upper
                elif op[0] in (UPDATE, SCALE):
                    state["list"] = list(range(start + upper, start + upper + lower))
                else:
                    state["list"] = []
                self.currents[stream] = state
            seen.add(stream)

    def step(self, now):
        self.egress(now)
        if self.ended:
            return
        self.start_streams(now)
        self.take_ahead(now)
        handlers = {GATHER: self.gather, UPDATE: self.update, PIVOT: self.pivot,
                    DRAIN: self.drain, SCALE: self.scale, END: self.end, SEND: self.send_op}

        # One issue a cycle, oldest stream first
        first_cause = "queue"
        for stream, state in sorted(self.currents.items(), key=lambda item: item[1]["index"]):
            self.cause = None
            opcode, bank, column, source, slot = state["op"]
            done = handlers[opcode](now, state, bank, column, source, slot)
            if self.cause is None:
                self.busy += 1
                if done:
                    del self.currents[stream]
                return
            if first_cause == "queue":
                first_cause = self.cause
        self.stalls[first_cause] = self.stalls.get(first_cause, 0) + 1

    def take(self, now, index, source):
        model = self.model
        if not model.explicit:
            return super().take(now, index, source)
        number = model.take_number[index]
        if self.next_take[source] != number:
            return False
        queue = model.source_queue[source]
        entry = next((item for item in queue.entries if item["number"] == number), None)
        if entry is None or entry["valid"] > now or self.index in entry["takers"]:
            return False
        entry["takers"].add(self.index)
        self.next_take[source] += 1
        self.taken[index] = now + TAKE_TO_ISSUE
        if len(entry["takers"]) == N_LANE:
            queue.entries.remove(entry)
            queue.releases.append(now + CREDIT_DELAY)
        return True

    def send_op(self, now, state, bank, column, source, slot):
        if source != self.index:
            return True
        model = self.model
        queue = model.source_queue[self.index]
        if model.send_number[state["index"]] != self.sends_done:
            self.stall("send order")
            return False
        if not queue.room(now):
            self.stall("xbar")
            return False
        ready = self.ready[bank][slot]
        if ready > now and not model.params.send_capture:
            self.stall("multiplier slot")
            return False

        # A captured value leaves from the last stage and skips the accumulator read
        leave = now + XBAR_HOPS if ready <= now else ready - 1 + XBAR_HOPS
        queue.push(model.send_number[state["index"]], leave)
        self.sends_done += 1
        return True

    def pivot(self, now, state, bank, column, source, slot):
        model = self.model
        if model.pivot_seq[state["index"]] != self.pivots_done:
            self.stall("pivot order")
            return False
        if source == self.index and not self.launch_pivot(now, state, bank, slot, model.params.pivot_capture):
            return False
        self.pivots_done += 1
        return True

    def drain(self, now, state, bank, column, source, slot):
        if self.model.drain_seq[state["index"]] != self.drains_done:
            self.stall("drain order")
            return False
        done = super().drain(now, state, bank, column, source, slot)
        if done:
            self.drains_done += 1
        return done

    def scale(self, now, state, bank, column, source, slot):
        done = super().scale(now, state, bank, column, source, slot)
        if done:
            self.scale_write.finished.add(column)
        return done


class VariantModel(Model):
    lane_class = VariantLane

    def __init__(self, case, params, ops=None, banks=2):
        super().__init__(case, params, ops, banks)
        self.explicit = any(op[0] == SEND for op in self.ops)
        if self.explicit:
            self.sent = {index for index, op in enumerate(self.ops) if op[0] == UPDATE}
        self.source_queue = [SourceQueue(params.xbar_depth) for _ in range(N_LANE)]
        self.send_number = {}
        self.take_number = {}
        self.drain_seq = {}
        sends = [0] * N_LANE
        takes = [0] * N_LANE
        for index, op in enumerate(self.ops):
            if op[0] == SEND:
                self.send_number[index] = sends[op[3]]
                sends[op[3]] += 1
            elif op[0] == UPDATE:
                self.take_number[index] = takes[op[3]]
                takes[op[3]] += 1
            elif op[0] == DRAIN:
                self.drain_seq[index] = len(self.drain_seq)

    def deliver(self, lane, now, index):
        op = self.ops[index]

        # The op port drops a send addressed to another lane, so it costs no credit
        if op[0] == SEND and op[3] != lane and self.params.filter_sends:
            return
        super().deliver(lane, now, index)

    def report(self, first, last):
        result = super().report(first, last)
        result["busy"] = max(lane.busy for lane in self.lanes) / result["cycles"]
        return result


VARIANTS = {
    "base": ({}, {}),
    "A1":  ({"sends": 1}, {"xbar_depth": 1}),
    "A2":  ({"sends": 2}, {"xbar_depth": 2}),
    "A4":  ({"sends": 4}, {"xbar_depth": 4}),
    "A2q": ({"sends": 2}, {"xbar_depth": 2, "filter_sends": False}),
    "B1":  ({"sends": 1, "scale_banks": True}, {"xbar_depth": 1, "streams": 2}),
    "B2":  ({"sends": 2, "scale_banks": True}, {"xbar_depth": 2, "streams": 2}),
    "B4":  ({"sends": 4, "scale_banks": True}, {"xbar_depth": 4, "streams": 2}),
    "AC2": ({"sends": 2}, {"xbar_depth": 2, "send_capture": True}),
    "C2":  ({"sends": 2, "scale_banks": True}, {"xbar_depth": 2, "streams": 2, "send_capture": True}),
    "C4":  ({"sends": 4, "scale_banks": True}, {"xbar_depth": 4, "streams": 2, "send_capture": True}),
    "D":   ({}, {"pivot_capture": True, "scale_stream": True, "recip_pipelined": True}),
    "Ds":  ({}, {"pivot_capture": True, "scale_stream": True}),
    "CD4s": ({"sends": 4}, {"xbar_depth": 4, "streams": 2, "send_capture": True,
                            "pivot_capture": True, "scale_stream": True}),
    "CD2": ({"sends": 2}, {"xbar_depth": 2, "streams": 2, "send_capture": True,
                           "pivot_capture": True, "scale_stream": True, "recip_pipelined": True}),
    "CD4": ({"sends": 4}, {"xbar_depth": 4, "streams": 2, "send_capture": True,
                           "pivot_capture": True, "scale_stream": True, "recip_pipelined": True}),
    "CD4b4": ({"sends": 4, "banks": 4}, {"xbar_depth": 4, "streams": 4, "send_capture": True,
                                         "pivot_capture": True, "scale_stream": True,
                                         "recip_pipelined": True}),
    "CD4r10": ({"sends": 4}, {"xbar_depth": 4, "streams": 2, "send_capture": True,
                              "pivot_capture": True, "scale_stream": True, "recip_pipelined": True,
                              "recip_cycles": 10}),
}


def variant_program(case, sends=None, scale_banks=False, banks=2):
    ops = list(case.ops)
    if banks != 2:
        ops = gen_cases.Schedule(case, banks=banks).build() + [(END, 0, 0, 0, 0)]
    if sends:
        ops = gen_variants.with_sends(case, sends, ops)
        failures = gen_variants.check_sends(case, ops, sends)
        if failures:
            raise ValueError(f"{case.name}: {failures[0]}")
    if scale_banks:
        ops = gen_variants.with_scale_banks(ops)
    return ops


def simulate_variant(case, name, fwd_depth):
    program, changes = VARIANTS[name]
    ops = variant_program(case, **program)
    params = Params(fwd_depth=fwd_depth, **changes)
    result = VariantModel(case, params, ops, program.get("banks", 2)).run(limit=300_000)
    result["ops"] = len(ops)
    return result


def variant_loops(changes):
    params = Params(**changes)
    slot, multiplier, column = loop_budgets(params)
    if params.send_capture:
        multiplier -= 1
    if params.pivot_capture:
        column -= 1
    return multiplier, column


def variant_table(names, cases, depths=(8, 16, 24)):
    print("Variant rates (multiply-subtracts a cycle), busiest lane's issue share.")
    print()
    print(f"{'variant':7s} {'case':9s} {'depth':>5s} {'ops':>5s} {'cycles':>7s} {'rate':>6s} "
          f"{'in flight':>9s} {'peak':>4s} {'busy':>5s}  stalls (largest first)")
    for name in names:
        multiplier, column = variant_loops(VARIANTS[name][1])
        print(f"{name:7s} multiplier loop {multiplier}, column loop {column} + n")
        for case in cases:
            for depth in depths:
                result = simulate_variant(case, name, depth)
                stalls = sorted(result["stalls"].items(), key=lambda item: -item[1])[:4]
                causes = ", ".join(f"{cause} {count}" for cause, count in stalls)
                print(f"{name:7s} {case.name:9s} {depth:5d} {result['ops']:5d} {result['cycles']:7d} "
                      f"{result['rate']:6.3f} {result['mean']:9.2f} {result['peak']:4d} "
                      f"{result['busy']:5.3f}  {causes}")
    print()


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

DEPTHS = (8, 12, 16, 20, 24)
CAUSES = ("multiplier", "slot", "reciprocal", "scale write", "forwarding full", "queue")


def table(cases):
    print("Rate at each forwarding-buffer depth (multiply-subtracts a cycle).")
    print()
    header = f"{'case':9s} {'depth':>5s} {'cycles':>7s} {'rate':>6s} {'in flight':>9s} {'peak':>4s} "
    header += " ".join(f"{cause:>10s}" for cause in ("stall " + c.split()[0] for c in CAUSES))
    print(header)
    figures = {}
    for case in cases:
        for depth in DEPTHS:
            result = simulate(case, fwd_depth=depth)
            figures[(case.name, depth)] = result
            stalls = result["stalls"]
            line = (f"{case.name:9s} {depth:5d} {result['cycles']:7d} {result['rate']:6.3f} "
                    f"{result['mean']:9.2f} {result['peak']:4d} ")
            line += " ".join(f"{stalls.get(cause, 0):10d}" for cause in CAUSES)
            print(line)
    print()
    return figures


def attempts(workload, banded):
    print("Bottleneck attempts at depth 16.")
    print()
    rows = [
        ("program as committed", {}, {}),
        ("columns in natural order, no ready pick", {"pick": "natural"}, {}),
        ("scale held back 2 operations", {"gap": 2}, {}),
        ("scale held back 12 operations", {"gap": 12}, {}),
        ("multiplier read ahead from the queue", {}, {"read_ahead": True}),
        ("read ahead, reciprocal pipelined", {}, {"read_ahead": True, "recip_pipelined": True}),
        ("read ahead, reciprocal 10 cycles", {}, {"read_ahead": True, "recip_cycles": 10}),
        ("timed list schedule", {"timed": True}, {}),
        ("timed list schedule, read ahead", {"timed": True}, {"read_ahead": True}),
        ("read ahead, four accumulator banks", {"banks": 4}, {"read_ahead": True}),
        ("timed, read ahead, four banks", {"timed": True, "banks": 4}, {"read_ahead": True}),
    ]
    print(f"{'attempt':44s} {'workload':>9s} {'banded':>7s}")
    for label, program, model in rows:
        figures = []
        for case in (workload, banded):
            options = dict(program)
            banks = options.get("banks", 2)
            builder = gen_cases.TimedSchedule if options.pop("timed", False) else gen_cases.Schedule
            ops = builder(case, **options).build() + [(END, 0, 0, 0, 0)]
            figures.append(simulate(case, ops=ops, banks=banks, **model)["rate"])
        print(f"{label:44s} {figures[0]:9.3f} {figures[1]:7.3f}")
    print()


def main(arguments):
    workload = gen_cases.workload_case()
    banded = gen_cases.banded_case(workload.order, workload.nonzeros)
    if "--variant" in arguments:
        names = arguments[arguments.index("--variant") + 1:]
        variant_table(names or list(VARIANTS), [workload, banded])
        return
    slot, multiplier, column = loop_budgets(Params())
    print(f"FIGURE slot_loop {slot}")
    print(f"FIGURE multiplier_loop {multiplier}")
    print(f"FIGURE column_loop {column}")
    figures = table([workload, banded])
    print(f"FIGURE update_rate {figures[('workload', 16)]['rate']:.3f}")
    print(f"FIGURE banded_update_rate {figures[('banded', 16)]['rate']:.3f}")
    print()
    if "--quick" not in arguments:
        attempts(workload, banded)


if __name__ == "__main__":
    main(sys.argv[1:])
