#!/usr/bin/env python3
# Reference model self-checks

import os
import random
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import adf_model as model

failures = []


def expect(condition, text):
    if not condition:
        failures.append(text)
        print(f"  FAIL: {text}", flush=True)


class Bench:
    """Drives the model like the parsers and DMA: pairs verdicts with packets by position."""

    def __init__(self, top, seed, ready_probability=1.0):
        self.top = top
        self.rng = random.Random(seed)
        self.ready_probability = ready_probability
        self.offers = [deque(), deque()]
        self.sent = [deque(), deque()]
        self.received = []
        self.first_ready = None

    def run(self, cycles, on_cycle=None):
        for _ in range(cycles):
            valid = [bool(q) for q in self.offers]
            headers = [q[0] if q else 0 for q in self.offers]
            ready = [self.rng.random() < self.ready_probability for _ in range(2)]
            cycle = self.top.cycle
            if on_cycle:
                on_cycle(cycle)
            out = self.top.step(valid, headers, ready)
            if self.first_ready is None and out["ing_ready"][0]:
                self.first_ready = cycle
            for n in range(2):
                if valid[n] and out["ing_ready"][n]:
                    self.sent[n].append((self.offers[n].popleft(), cycle))
                if out["vrd_valid"][n] and ready[n]:
                    header, accept_cycle = self.sent[n].popleft()
                    self.received.append((n, header, out["vrd_data"][n], accept_cycle, cycle))

    def idle(self):
        return not any(self.offers) and not any(self.sent)


def run_until_idle(bench, limit=5000):
    for _ in range(limit):
        if bench.idle():
            return True
        bench.run(1)
    return bench.idle()


def command_done(top, kind, limit=5000):
    start = len(top.maint.completed)
    for _ in range(limit):
        if len(top.maint.completed) > start:
            return top.maint.completed[-1]
        top.step([False, False], [0, 0], [True, True])
    return None


def check_secded():
    print("SEC-DED code", flush=True)
    expect(model.DATA_POSITIONS[:8] == [3, 5, 6, 7, 9, 10, 11, 12], "data bit positions")
    expect(model.secded_encode(1) == 1 | 3 << 57 | 1 << 63, "code word of d[0] alone")
    expect(model.secded_encode(0) == 0, "the all-zero word is a code word")
    rng = random.Random(5)
    for _ in range(200):
        data = rng.getrandbits(57)
        word = model.secded_encode(data)
        expect(model.parity(word) == 0, "overall parity of a good word")
        expect(model.secded_decode(word) == (data, False, False), "clean decode")
        for bit in range(64):
            expect(model.secded_decode(word ^ 1 << bit) == (data, True, False), f"single error at bit {bit}")
        first, second = rng.sample(range(64), 2)
        expect(model.secded_decode(word ^ 1 << first ^ 1 << second)[2], f"double error at bits {first}, {second}")


def check_hash():
    print("hash", flush=True)
    expect(model.adf_hash(0x123456, 0x7) == 0x10B, "hash of job 0x123456, vnet 7")
    expect(model.slice_and_set(0x123456, 0x7) == (3, 33), "slice and set of job 0x123456, vnet 7")


def check_latency():
    print("latency without conflict", flush=True)
    top = model.Top()
    bench = Bench(top, 1)
    bench.offers[0].append(model.make_header(5, 1, 3))
    bench.offers[1].append(model.make_header(9, 2, 3))
    run_until_idle(bench)
    for port, _, data, accept, leave in bench.received:
        expect(leave - accept == 10, f"port {port} latency {leave - accept}, expected 10")
        expect(data == 0x2000, f"port {port} verdict {data:04x} on an empty table")


def check_clear():
    print("clear after core reset", flush=True)
    top = model.Top(cleared=False, seed=3)
    bench = Bench(top, 2)
    bench.run(1200)
    print(f"  ready after {bench.first_ready} cycles", flush=True)
    expect(bench.first_ready is not None and 1024 < bench.first_ready < 1100, "clear length")
    expect(all(w == 0 for s in top.slices for way in s.ways for w in way), "tables cleared")
    expect(all(r == 0 for s in top.slices for r in s.rows), "bitmap rows cleared")
    return top


def write_entry(top, job, vnet, way, domain, generation, valid=1, raw=None):
    slice_index, set_index = model.slice_and_set(job, vnet)
    data = model.make_entry_data(valid, job, vnet, domain, generation)
    if raw is None:
        top.command(model.COMMAND_ENTRY_WRITE, slice=slice_index, set=set_index, way=way, entry=data)
    else:
        top.command(model.COMMAND_RAW_WRITE, slice=slice_index, set=set_index, way=way, entry=raw(model.secded_encode(data)))
    return command_done(top, None)


def write_row(top, slice_index, endpoint, row):
    top.command(model.COMMAND_ROW_WRITE, slice=slice_index, endpoint=endpoint, row=row)
    return command_done(top, None)


def check_lookups():
    print("table writes and lookups", flush=True)
    top = model.Top()
    job, vnet = 0x00ABCD, 3
    slice_index, _ = model.slice_and_set(job, vnet)
    expect(write_entry(top, job, vnet, 2, 100, 17) is not None, "entry write completes")
    expect(write_row(top, slice_index, 40, 1 << 100) is not None, "row write completes")
    bench = Bench(top, 3)
    bench.offers[0].extend([model.make_header(job, vnet, 40), model.make_header(job, vnet, 41),
                            model.make_header(job, vnet ^ 1, 40)])
    bench.offers[1].append(model.make_header(job, vnet, 40))
    run_until_idle(bench)
    got = sorted((p, d) for p, _, d, _, _ in bench.received)
    admit = model.make_verdict(1, 0, 100, 17)
    refused = model.make_verdict(0, 2, 100, 17)
    expect(got == sorted([(0, admit), (0, refused), (0, 0x2000), (1, admit)]), f"verdicts {got}")


def check_ecc():
    print("single and double errors", flush=True)
    top = model.Top()
    job, vnet = 0x0F0F0F, 6
    slice_index, set_index = model.slice_and_set(job, vnet)
    write_row(top, slice_index, 7, 1 << 5)
    write_entry(top, job, vnet, 1, 5, 9, raw=lambda w: w ^ 1 << 40)
    bench = Bench(top, 4)
    for _ in range(2):
        bench.offers[0].append(model.make_header(job, vnet, 7))
        run_until_idle(bench)
    expect([d for _, _, d, _, _ in bench.received] == [model.make_verdict(1, 0, 5, 9)] * 2, "corrected lookups admit")
    expect(top.maint.corrected_count == 1, f"corrected count {top.maint.corrected_count} after a scrub, expected 1")
    expect(top.slices[slice_index].ways[1][set_index] == model.secded_encode(model.make_entry_data(1, job, vnet, 5, 9)), "scrubbed word")
    top.command(model.COMMAND_RAW_WRITE, slice=slice_index, set=set_index, way=3, entry=3)
    command_done(top, None)
    bench.offers[0].append(model.make_header(job, vnet, 7))
    run_until_idle(bench)
    expect(bench.received[-1][2] == model.make_verdict(0, 3), "double error gives UNCORRECTABLE")
    expect(top.maint.uncorrectable_count == 1, "uncorrectable count")


def check_teardown(seed, ready_probability):
    """Random traffic of one job and others; no admit of the job may leave after completion."""
    top = model.Top()
    rng = random.Random(seed)
    job = 0x000777
    entries = []
    for vnet in range(8):
        slice_index, _ = model.slice_and_set(job, vnet)
        write_entry(top, job, vnet, vnet % 4, 1, 1)
        write_row(top, slice_index, 0, 2)
        entries.append(vnet)
    bench = Bench(top, seed, ready_probability)
    for n in range(2):
        for _ in range(1500):
            if rng.random() < 0.3:
                bench.offers[n].append(model.make_header(job, rng.choice(entries), 0))
            else:
                bench.offers[n].append(model.uniform_header(rng))
    start = top.cycle + rng.randrange(20, 200)

    def issue(cycle):
        if cycle == start:
            top.command(model.COMMAND_TEARDOWN, job=job)
    bench.run(4000, issue)
    done = [c for c in top.maint.completed if c[0] == model.COMMAND_TEARDOWN]
    expect(len(done) == 1, f"teardown completes (seed {seed})")
    if not done:
        return
    finish = done[0][3]
    late = [r for r in bench.received if r[4] >= finish and r[1] >> 40 == job and r[2] >> 15]
    expect(not late, f"{len(late)} admits of the job after completion (seed {seed}, ready {ready_probability})")
    before = [r for r in bench.received if r[4] < finish and r[1] >> 40 == job and r[2] >> 15]
    print(f"  seed {seed}, DMA ready {ready_probability}: walk and drain {finish - done[0][2]} cycles, "
          f"{len(before)} admits of the job before completion, none after", flush=True)


def check_core_reset():
    print("core reset in traffic", flush=True)
    top = model.Top()
    bench = Bench(top, 8)
    rng = random.Random(8)
    for n in range(2):
        bench.offers[n].extend(model.uniform_header(rng) for _ in range(300))
    bench.run(60)
    top.reset()
    bench.sent = [deque(), deque()]
    out = top.step([True, True], [1, 2], [True, True])
    expect(not any(out["ing_ready"]) and not any(out["vrd_valid"]), "ports quiet after a core reset")
    bench.run(1300)
    expect(run_until_idle(bench), "traffic resumes after the clear")


def main():
    check_secded()
    check_hash()
    check_latency()
    check_clear()
    check_lookups()
    check_ecc()
    print("teardown walk and drain", flush=True)
    for seed, ready in ((21, 1.0), (22, 0.3), (23, 0.7), (24, 0.1)):
        check_teardown(seed, ready)
    check_core_reset()
    print("model checks PASS" if not failures else f"model checks FAIL ({len(failures)})", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
