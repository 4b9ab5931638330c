#!/usr/bin/env python3
# Baboon-ADF reference model

import argparse
import random
import sys
from collections import deque
from multiprocessing import Pool

WINDOW_DEPTH = 18
ROB_DEPTH = 34
SLICES = 8
SETS = 256
WAYS = 4
BUSY_CYCLES = 3
RESERVE_WAIT = 16

OP_LOOKUP = 0
OP_WALK = 1
OP_WRITE_ENTRY = 2
OP_WRITE_RAW = 3
OP_ROW_LOW = 4
OP_ROW_HIGH = 5
OP_CLEAR = 6
OP_RESERVED = 7

REASON_ADMITTED = 0
REASON_NO_ENTRY = 1
REASON_NOT_PERMITTED = 2
REASON_UNCORRECTABLE = 3

PHASE_IDLE = 0
PHASE_WALK = 1
PHASE_DRAIN = 2

COMMAND_ENTRY_WRITE = 1
COMMAND_RAW_WRITE = 2
COMMAND_ROW_WRITE = 3
COMMAND_TEARDOWN = 4

MASK64 = (1 << 64) - 1


# SEC-DED (64,57)

DATA_POSITIONS = [p for p in range(1, 64) if p & (p - 1)]
POSITION_TO_DATA = {p: i for i, p in enumerate(DATA_POSITIONS)}
CHECK_MASKS = [sum(1 << i for i, p in enumerate(DATA_POSITIONS) if p >> k & 1) for k in range(6)]


def parity(value):
    return bin(value).count("1") & 1


def check_bits(data):
    return sum(parity(data & CHECK_MASKS[k]) << k for k in range(6))


def secded_encode(data):
    data &= (1 << 57) - 1
    check = check_bits(data)
    overall = parity(data) ^ parity(check)
    return data | check << 57 | overall << 63


def secded_decode(word):
    """Return (data, corrected, uncorrectable)."""
    data = word & ((1 << 57) - 1)
    syndrome = ((word >> 57) & 0x3F) ^ check_bits(data)
    error = parity(word)
    if syndrome == 0 and error == 0:
        return data, False, False
    if error:
        if syndrome in POSITION_TO_DATA:
            data ^= 1 << POSITION_TO_DATA[syndrome]
        return data, True, False
    return data, False, True


# Formats

def header_fields(header):
    return header >> 40 & 0xFFFFFF, header >> 36 & 0xF, header >> 28 & 0xFF


def make_header(job, vnet, endpoint, tag=0):
    return (job & 0xFFFFFF) << 40 | (vnet & 0xF) << 36 | (endpoint & 0xFF) << 28 | (tag & 0xFFFFFFF)


def make_entry_data(valid, job, vnet, domain, generation):
    return (valid & 1) << 56 | (job & 0xFFFFFF) << 32 | (vnet & 0xF) << 28 | (domain & 0x7F) << 21 | (generation & 0x3F) << 15


def make_verdict(admit, reason, domain=0, generation=0):
    return admit << 15 | reason << 13 | domain << 6 | generation


def adf_hash(job, vnet):
    key = (job & 0xFFFFFF) << 4 | (vnet & 0xF)
    return (key & 0x7FF) ^ (key >> 11 & 0x7FF) ^ (key >> 22 & 0x3F)


def slice_and_set(job, vnet):
    h = adf_hash(job, vnet)
    return h & 7, h >> 3


def lookup_verdict(words, row, job, vnet):
    """Verdict and flags of one lookup over four stored way words and a 128-bit row."""
    decoded = [secded_decode(w) for w in words]
    corrected = any(d[1] for d in decoded)
    uncorrectable = any(d[2] for d in decoded)
    if uncorrectable:
        return make_verdict(0, REASON_UNCORRECTABLE), corrected, uncorrectable
    for data, _, _ in decoded:
        if data >> 56 & 1 and data >> 32 & 0xFFFFFF == job and data >> 28 & 0xF == vnet:
            domain = data >> 21 & 0x7F
            generation = data >> 15 & 0x3F
            if row >> domain & 1:
                return make_verdict(1, REASON_ADMITTED, domain, generation), corrected, uncorrectable
            return make_verdict(0, REASON_NOT_PERMITTED, domain, generation), corrected, uncorrectable
    return make_verdict(0, REASON_NO_ENTRY), corrected, uncorrectable


class Header:
    __slots__ = ("word", "job", "vnet", "endpoint", "port", "sequence", "slot", "order", "slice", "set", "accept_cycle")

    def __init__(self, word, port, sequence, slot, order, accept_cycle):
        self.word = word
        self.job, self.vnet, self.endpoint = header_fields(word)
        self.port = port
        self.sequence = sequence
        self.slot = slot
        self.order = order
        self.accept_cycle = accept_cycle
        self.slice, self.set = slice_and_set(self.job, self.vnet)


class Op:
    __slots__ = ("op", "set", "way", "tag", "data", "header")

    def __init__(self, op, set_index=0, way=0, tag=0, data=0, header=None):
        self.op = op
        self.set = set_index
        self.way = way
        self.tag = tag
        self.data = data
        self.header = header


class Response:
    __slots__ = ("maint", "tag", "verdict", "corrected", "uncorrectable", "op", "header")

    def __init__(self, maint, tag, verdict, corrected, uncorrectable, op, header):
        self.maint = maint
        self.tag = tag
        self.verdict = verdict
        self.corrected = corrected
        self.uncorrectable = uncorrectable
        self.op = op
        self.header = header


# Ingress, one per port

class Ingress:
    def __init__(self, port):
        self.port = port
        self.reset()

    def reset(self):
        self.ready = False
        self.register = None
        self.landing = deque()
        self.next_sequence = 0

    def candidates(self):
        return list(self.landing) + ([self.register] if self.register else [])


# Issue window, age order, busy counts and grants

class Issue:
    def __init__(self):
        self.reset()

    def reset(self):
        self.entries = []
        self.busy = [0] * SLICES

    def pick(self, held, reserved):
        """Grant A is the oldest eligible entry, grant B the oldest eligible one of another slice."""
        grant_a = None
        grant_b = None
        for entry in self.entries:
            if self.busy[entry.slice] or reserved[entry.slice] or held(entry):
                continue
            if grant_a is None:
                grant_a = entry
            elif entry.slice != grant_a.slice:
                grant_b = entry
                break
        return [g for g in (grant_a, grant_b) if g is not None]

    def update(self, grants, takes, written):
        granted_slices = {g.slice for g in grants} | set(takes)
        for s in range(SLICES):
            self.busy[s] = BUSY_CYCLES if s in granted_slices else max(0, self.busy[s] - 1)
        if grants:
            self.entries = [e for e in self.entries if e not in grants]
        self.entries.extend(written)


# Maintenance: clear, register commands, teardown walk and drain, counters

class Maint:
    def __init__(self):
        self.reset()

    def reset(self):
        self.queues = [deque() for _ in range(SLICES)]
        self.pending = [None] * SLICES
        self.wait = [0] * SLICES
        self.reserved = [False] * SLICES
        self.clear_left = SLICES * SETS
        self.clear_done = False
        self.clear_started = False
        self.commands = deque()
        self.command = None
        self.responses_left = 0
        self.completed = []
        self.phase = PHASE_IDLE
        self.job = 0
        self.point = [0, 0]
        self.drained = [False, False]
        self.corrected_count = 0
        self.uncorrectable_count = 0

    def start_clear(self):
        for s in range(SLICES):
            self.queues[s].extend(Op(OP_CLEAR, k) for k in range(SETS))
        self.clear_started = True

    def held(self, entry):
        if self.phase == PHASE_IDLE or entry.job != self.job:
            return False
        if self.phase == PHASE_WALK:
            return True
        return self.drained[entry.port] or entry.sequence >= self.point[entry.port]

    def takes(self, busy, granted_slices):
        return [s for s in range(SLICES) if self.pending[s] and not busy[s] and s not in granted_slices]

    def decode_command(self, cycle):
        kind, fields = self.commands.popleft()
        self.command = (kind, fields, cycle)
        if kind in (COMMAND_ENTRY_WRITE, COMMAND_RAW_WRITE):
            op = OP_WRITE_ENTRY if kind == COMMAND_ENTRY_WRITE else OP_WRITE_RAW
            self.queues[fields["slice"]].append(Op(op, fields["set"], fields["way"], 0, fields["entry"]))
            self.responses_left = 1
        elif kind == COMMAND_ROW_WRITE:
            row = fields["row"]
            self.queues[fields["slice"]].append(Op(OP_ROW_LOW, fields["endpoint"], 0, 0, row & MASK64))
            self.queues[fields["slice"]].append(Op(OP_ROW_HIGH, fields["endpoint"], 0, 0, row >> 64 & MASK64))
            self.responses_left = 1
        elif kind == COMMAND_TEARDOWN:
            self.job = fields["job"]
            for s in range(SLICES):
                self.queues[s].extend(Op(OP_WALK, k, 0, 0, self.job << 40) for k in range(SETS))
            self.responses_left = SLICES * SETS
            return PHASE_WALK
        else:
            self.completed.append((kind, fields, cycle, cycle))
            self.command = None
        return self.phase

    def update(self, cycle, takes, responses, sequences, transfers_next):
        """Registers of cycle+1 from the takes and the dispatch responses seen in this cycle."""
        finished = False
        for response in responses:
            if response.corrected:
                self.corrected_count = min(0xFFFF, self.corrected_count + 1)
            if response.uncorrectable:
                self.uncorrectable_count = min(0xFFFF, self.uncorrectable_count + 1)
            if not response.maint:
                continue
            if response.op == OP_CLEAR:
                self.clear_left -= 1
            elif response.op in (OP_WALK, OP_WRITE_ENTRY, OP_WRITE_RAW, OP_ROW_HIGH):
                self.responses_left -= 1
                finished = finished or self.responses_left == 0

        # teardown state
        phase = self.phase
        if self.phase == PHASE_WALK and finished:
            phase = PHASE_DRAIN
            self.point = list(sequences)
            self.drained = [False, False]
        elif self.phase == PHASE_DRAIN and all(self.drained):
            phase = PHASE_IDLE
            self.drained = [False, False]
            self.complete(cycle)
        elif self.command and finished and self.command[0] != COMMAND_TEARDOWN:
            self.complete(cycle)
        if phase == PHASE_DRAIN:
            self.drained = [self.drained[n] or transfers_next[n] >= self.point[n] for n in range(2)]

        # decode the next command once idle and cleared
        if self.clear_done and self.command is None and self.commands and phase == PHASE_IDLE:
            phase = self.decode_command(cycle)
        self.phase = phase

        # pending op per slice, wait counter and reservation
        for s in range(SLICES):
            if s in takes:
                self.reserved[s] = False
                self.pending[s] = None
                continue
            if self.pending[s]:
                self.reserved[s] = self.wait[s] >= RESERVE_WAIT
                self.wait[s] += 1
                continue
            if self.queues[s]:
                self.pending[s] = self.queues[s].popleft()
                self.wait[s] = 0

        if self.clear_started and not self.clear_done and self.clear_left == 0:
            self.clear_done = True

    def complete(self, cycle):
        kind, fields, start = self.command
        self.completed.append((kind, fields, start, cycle))
        self.command = None


# Lookup slice: five SRAMs and a four-stage pipeline

class Slice:
    def __init__(self, index, seed=None):
        self.index = index
        rng = random.Random(seed) if seed is not None else None
        self.ways = [[rng.getrandbits(64) if rng else 0 for _ in range(SETS)] for _ in range(WAYS)]
        self.rows = [rng.getrandbits(128) if rng else 0 for _ in range(SETS)]
        self.reset()

    def reset(self):
        self.request = None
        self.read = None
        self.decoded = None
        self.match = None
        self.staging = 0

    def step(self, request):
        """Advance one cycle and return the response register's content of this cycle."""
        response = None

        # write back from the match register
        if self.match:
            for way, word in self.match["way_writes"]:
                self.ways[way][self.match["set"]] = word
            if self.match["row_write"] is not None:
                self.rows[self.match["set"]] = self.match["row_write"]
            if self.match["staging"] is not None:
                self.staging = self.match["staging"]
            response = self.match["response"]

        # match, decode and read
        self.match = self.evaluate(*self.decoded) if self.decoded else None
        self.decoded = self.read
        self.read = None
        if self.request:
            op = self.request
            row_address = header_fields(op.data)[2] if op.op == OP_LOOKUP else op.set
            self.read = (op, [self.ways[w][op.set] for w in range(WAYS)], self.rows[row_address])
        self.request = request
        return response

    def evaluate(self, op, words, row):
        result = {"set": op.set, "way_writes": [], "row_write": None, "staging": None}
        verdict = 0
        corrected = False
        uncorrectable = False
        if op.op == OP_LOOKUP:
            job, vnet, _ = header_fields(op.data)
            verdict, corrected, uncorrectable = lookup_verdict(words, row, job, vnet)
            for way, word in enumerate(words):
                data, fixed, _ = secded_decode(word)
                if fixed:
                    result["way_writes"].append((way, secded_encode(data)))
        elif op.op == OP_WALK:
            job = op.data >> 40 & 0xFFFFFF
            for way, word in enumerate(words):
                data, fixed, bad = secded_decode(word)
                corrected = corrected or fixed
                uncorrectable = uncorrectable or bad
                if bad:
                    continue
                if data >> 56 & 1 and data >> 32 & 0xFFFFFF == job:
                    result["way_writes"].append((way, secded_encode(data & ~(1 << 56))))
                elif fixed:
                    result["way_writes"].append((way, secded_encode(data)))
        elif op.op == OP_WRITE_ENTRY:
            result["way_writes"].append((op.way, secded_encode(op.data)))
        elif op.op == OP_WRITE_RAW:
            result["way_writes"].append((op.way, op.data & MASK64))
        elif op.op == OP_ROW_LOW:
            result["staging"] = op.data & MASK64
        elif op.op == OP_ROW_HIGH:
            result["row_write"] = (op.data & MASK64) << 64 | self.staging
        elif op.op == OP_CLEAR:
            result["way_writes"] = [(w, 0) for w in range(WAYS)]
            result["row_write"] = 0
        result["response"] = Response(op.op != OP_LOOKUP, op.tag, verdict, corrected, uncorrectable, op.op, op.header)
        return result


# Reorder buffer and verdict output register, one per port

class Rob:
    def __init__(self, depth):
        self.depth = depth
        self.reset()

    def reset(self):
        self.present = {}
        self.head = 0
        self.allocated = 0
        self.transferred = 0
        self.out_valid = False
        self.out_data = 0
        self.out_header = None

    def used(self):
        return self.allocated - self.transferred

    def update(self, transfer, writes, accepted):
        if transfer:
            self.transferred += 1
            self.out_valid = False
        if not self.out_valid and self.head in self.present:
            self.out_data, self.out_header = self.present.pop(self.head)
            self.out_valid = True
            self.head += 1
        for response in writes:
            self.present[response.header.sequence] = (response.verdict, response.header)
        self.allocated += accepted


# Top: ingress, issue, dispatch, slices, reorder buffers, maintenance

class Top:
    def __init__(self, window_depth=WINDOW_DEPTH, rob_depth=ROB_DEPTH, cleared=True, seed=None):
        self.window_depth = window_depth
        self.rob_depth = rob_depth
        self.ingress = [Ingress(0), Ingress(1)]
        self.issue = Issue()
        self.maint = Maint()
        self.slices = [Slice(s, None if seed is None else seed * 8 + s) for s in range(SLICES)]
        self.robs = [Rob(rob_depth), Rob(rob_depth)]
        self.reset(cleared)

    def reset(self, cleared=False):
        """Core reset: every accepted header is discarded, then the clear runs unless cleared is given."""
        self.cycle = 0
        for unit in self.ingress + self.robs + self.slices + [self.issue, self.maint]:
            unit.reset()
        self.grant_register = []
        self.dispatch_responses = []
        self.window_peak = 0
        if cleared:
            for unit in self.slices:
                unit.ways = [[0] * SETS for _ in range(WAYS)]
                unit.rows = [0] * SETS
            self.maint.clear_done = True
            self.maint.clear_left = 0
            for port in self.ingress:
                port.ready = True
        else:
            self.maint.start_clear()

    def command(self, kind, **fields):
        self.maint.commands.append((kind, fields))

    def outputs(self):
        return {
            "ing_ready": [p.ready for p in self.ingress],
            "vrd_valid": [r.out_valid for r in self.robs],
            "vrd_data": [r.out_data if r.out_valid else 0 for r in self.robs],
        }

    def status(self):
        return {
            "clear_busy": not self.maint.clear_done,
            "phase": self.maint.phase,
            "occupancy": len(self.issue.entries),
            "depth": self.window_depth,
            "corrected": self.maint.corrected_count,
            "uncorrectable": self.maint.uncorrectable_count,
        }

    def step(self, ing_valid, ing_hdr, vrd_ready):
        out = self.outputs()
        cycle = self.cycle

        # port transfers
        transfers = [self.robs[n].out_valid and vrd_ready[n] for n in range(2)]
        accepts = []
        for n, port in enumerate(self.ingress):
            header = None
            if port.ready and ing_valid[n]:
                slot = port.next_sequence % self.rob_depth if self.rob_depth else port.next_sequence
                header = Header(ing_hdr[n], n, port.next_sequence, slot, (cycle, n), cycle)
                port.next_sequence += 1
            accepts.append(header)

        # issue loop
        grants = self.issue.pick(self.maint.held, self.maint.reserved)
        granted_slices = {g.slice for g in grants}
        takes = self.maint.takes(self.issue.busy, granted_slices)

        # window write in acceptance order
        free = self.window_depth - len(self.issue.entries)
        queued = sorted(self.ingress[0].candidates() + self.ingress[1].candidates(), key=lambda h: h.order)
        written = queued[:min(2, free)]
        for port in self.ingress:
            for header in written:
                if port.landing and port.landing[0] is header:
                    port.landing.popleft()
            if port.register and port.register not in written:
                port.landing.append(port.register)
            port.register = None
            assert len(port.landing) <= 2, "landing queue overflow"
        self.window_peak = max(self.window_peak, len(self.issue.entries))

        # dispatch: grant register to slice requests, slices to response registers
        requests = [None] * SLICES
        for kind, item in self.grant_register:
            if kind == "lookup":
                requests[item.slice] = Op(OP_LOOKUP, item.set, 0, item.port << 6 | item.slot, item.word & ~0xFFFFFFF, item)
            else:
                requests[item[0]] = item[1]
        responses = self.dispatch_responses
        self.dispatch_responses = [r for r in (unit.step(requests[s]) for s, unit in enumerate(self.slices)) if r]
        self.grant_register = [("lookup", g) for g in grants] + [("maint", (s, self.maint.pending[s])) for s in takes]

        # reorder buffers
        for n, rob in enumerate(self.robs):
            writes = [r for r in responses if not r.maint and r.header.port == n]
            rob.update(transfers[n], writes, 1 if accepts[n] else 0)

        # maintenance and teardown state
        self.maint.update(cycle, takes, responses,
                          [p.next_sequence for p in self.ingress],
                          [r.transferred for r in self.robs])

        # window and busy counts
        self.issue.update(grants, takes, written)

        # port registers and ready
        for n, port in enumerate(self.ingress):
            port.register = accepts[n]
            rob_ok = self.rob_depth is None or self.robs[n].used() <= self.rob_depth - 1
            port.ready = self.maint.clear_done and len(port.landing) + (1 if port.register else 0) <= 1 and rob_ok

        self.cycle += 1
        return out


# Traffic

def uniform_header(rng):
    return make_header(rng.getrandbits(24), rng.getrandbits(4), rng.getrandbits(8), rng.getrandbits(28))


def measure_rate(window_depth, rob_depth, cycles, warmup, seed):
    """Verdicts per cycle with both ports always valid and DMA always ready."""
    top = Top(window_depth, rob_depth)
    rngs = [random.Random(seed * 2 + n) for n in range(2)]
    headers = [uniform_header(r) for r in rngs]
    count = 0
    peak = [0, 0]
    for c in range(warmup + cycles):
        out = top.step([True, True], headers, [True, True])
        for n in range(2):
            if out["ing_ready"][n]:
                headers[n] = uniform_header(rngs[n])
        if c >= warmup:
            count += sum(out["vrd_valid"])
            peak = [max(peak[n], top.robs[n].used()) for n in range(2)]
    return count / cycles, peak


def rate_job(arguments):
    window_depth, rob_depth, cycles, warmup, seed = arguments
    rate, peak = measure_rate(window_depth, rob_depth, cycles, warmup, seed)
    return window_depth, rob_depth, seed, rate, max(peak)


def mean_rates(pool, points, args):
    """Mean rate over the seeds for each (window, ROB) point, with the peak ROB use."""
    jobs = [(w, d, args.cycles, args.warmup, seed) for w, d in points for seed in args.seeds]
    totals = {}
    for window_depth, rob_depth, _, rate, peak in pool.imap(rate_job, jobs):
        total, top = totals.get((window_depth, rob_depth), (0.0, 0))
        totals[(window_depth, rob_depth)] = (total + rate, max(top, peak))
    return {point: (total / len(args.seeds), peak) for point, (total, peak) in totals.items()}


def describe(args):
    seeds = ", ".join(str(s) for s in args.seeds)
    return f"{args.cycles} cycles after {args.warmup} of warm-up, mean over seeds {seeds}"


def run_rate(args):
    print(f"rate: {describe(args)}", flush=True)
    with Pool(args.threads) as pool:
        rates = mean_rates(pool, [(w, args.rob) for w in args.windows], args)
    for (window_depth, rob_depth), (rate, peak) in sorted(rates.items()):
        print(f"window {window_depth:2d}  ROB {rob_depth}  rate {rate:.4f} verdicts/cycle  peak ROB use {peak}", flush=True)


def run_rob_depth(args):
    window_depth = args.window
    depths = list(range(args.low, args.high + 1))
    print(f"ROB depth at window {window_depth}: {describe(args)}", flush=True)
    with Pool(args.threads) as pool:
        rates = mean_rates(pool, [(window_depth, None)] + [(window_depth, d) for d in depths], args)
        unlimited, peak = rates[(window_depth, None)]
        print(f"unlimited ROB: rate {unlimited:.4f}, peak use {peak}", flush=True)
        results = {d: rates[(window_depth, d)][0] for d in depths}
        for depth in depths:
            print(f"ROB {depth:3d}: rate {results[depth]:.4f} ({100 * results[depth] / unlimited:.2f}% of unlimited)", flush=True)

        # smallest depth from which every larger one stays within 1%
        meeting = [d for d in depths if all(results[e] >= 0.99 * unlimited for e in depths if e >= d)]
        if not meeting or meeting[0] == depths[0]:
            print("FAIL: the 1% point is not inside the depth range", flush=True)
            return 1
        chosen = meeting[0]
        print(f"chosen ROB depth {chosen}: rate {results[chosen]:.4f} against {unlimited:.4f} unlimited", flush=True)

        rates = mean_rates(pool, [(w, chosen) for w in (8, 16, 24)], args)
    print(f"window depths at ROB depth {chosen}:", flush=True)
    for (w, _), (rate, peak) in sorted(rates.items()):
        print(f"window {w:2d}  ROB {chosen}  rate {rate:.4f} verdicts/cycle  peak ROB use {peak}", flush=True)
    return 0


def main():
    parser = argparse.ArgumentParser(description="Baboon-ADF reference model")
    parser.add_argument("--rate", action="store_true", help="measure the verdict rate")
    parser.add_argument("--rob-depth", action="store_true", help="find the smallest ROB depth within 1%% of an unlimited one")
    parser.add_argument("--windows", type=int, nargs="+", default=[8, 16, 24])
    parser.add_argument("--window", type=int, default=WINDOW_DEPTH)
    parser.add_argument("--rob", type=int, default=ROB_DEPTH)
    parser.add_argument("--low", type=int, default=36)
    parser.add_argument("--high", type=int, default=56)
    parser.add_argument("--cycles", type=int, default=100000)
    parser.add_argument("--warmup", type=int, default=2000)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3])
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    if args.rate:
        run_rate(args)
        return 0
    if args.rob_depth:
        return run_rob_depth(args)
    parser.print_help()
    return 1


if __name__ == "__main__":
    sys.exit(main())
