#!/usr/bin/env python3
# Bank load sweep of the partition memories

import argparse
import multiprocessing
import os
import sys
import time

import numpy as np

RASTER_CARRIERS = 3408
SLICE_END_CARRIER = 3384
LANE_QUEUE_CELLS = 16
READ_FIFO_CELLS = 2
READY_DELAY = 3
MEASURED_SYMBOLS = range(4, 8)


# bank maps

def digit_sum5(words):
    words = np.array(words, dtype=np.int64)
    total = np.zeros_like(words)
    while words.any():
        total += words % 5
        words //= 5
    return total


def bank_digit_sum(words):
    return (digit_sum5(words) % 5).astype(np.int8)


def bank_mod5(words):
    return (np.asarray(words) % 5).astype(np.int8)


BANK_MAPS = {"digitsum": bank_digit_sum, "mod5": bank_mod5}

# NFB_FAULT=bank swaps in the plain map to show the self-tests fail
if os.environ.get("NFB_FAULT") == "bank":
    BANK_MAPS["digitsum"] = bank_mod5


# address streams

def multiplier_cycle(n):
    modulus = 4 * n - 1
    cycle = [1]
    while True:
        m = cycle[-1] * 4 % modulus
        if m == 1:
            return cycle
        cycle.append(m)


def ti_addresses(n, multipliers):
    size = 4 * n
    j = np.arange(size, dtype=np.int64)
    table = (j[None, :] * np.asarray(multipliers, dtype=np.int64)[:, None]) % (size - 1)
    table[:, size - 1] = size - 1
    return table


def bitrev10(t):
    t = np.asarray(t)
    out = np.zeros_like(t)
    for bit in range(10):
        out |= ((t >> bit) & 1) << (9 - bit)
    return out


def fi_positions(n):
    a = bitrev10(np.arange(1024))
    return a[a < n]


def slice_requests(n, lanes):
    beats = -(-RASTER_CARRIERS // lanes)
    carriers = np.arange(SLICE_END_CARRIER - n, SLICE_END_CARRIER)
    return np.bincount(carriers // lanes, minlength=beats).astype(np.int64)


def longest_runs(banks):
    """Longest run of equal values along the last axis."""
    banks = np.asarray(banks)
    same = banks[..., 1:] == banks[..., :-1]
    best = np.ones(banks.shape[:-1], dtype=np.int64)
    run = np.ones(banks.shape[:-1], dtype=np.int64)
    for column in range(same.shape[-1]):
        run = np.where(same[..., column], run + 1, 1)
        best = np.maximum(best, run)
    return best


# static runs for every N and every block order

def static_runs(n, bank_map="digitsum"):
    to_bank = BANK_MAPS[bank_map]
    cycle = multiplier_cycle(n)
    ti_banks = to_bank(ti_addresses(n, cycle) >> 1)
    ti_run = longest_runs(ti_banks)
    worst_block = int(np.argmax(ti_run))
    fi_run = int(longest_runs(to_bank(fi_positions(n) >> 1)))
    lane_run = int(longest_runs(to_bank(np.arange((n + 1) // 2))))
    return {
        "n": n,
        "orders": len(cycle),
        "ti_run": int(ti_run[worst_block]),
        "ti_run_multiplier": cycle[worst_block],
        "fi_run": fi_run,
        "lane_run": lane_run,
    }


# cycle model of the five arbiters, batched over lanes of (N, first block)

class Batch:

    def __init__(self, cases, lanes_per_beat, bank_map):
        to_bank = BANK_MAPS[bank_map]
        self.lanes = lanes_per_beat
        self.beats = -(-RASTER_CARRIERS // lanes_per_beat)
        ti_tables, fi_tables, lane_tables, request_tables = [], [], [], []
        lane_n, lane_k0, lane_orders = [], [], []
        ti_base, fi_base, lane_base, request_base = [], [], [], []
        offsets = [0, 0, 0, 0]
        for n, first_blocks in cases:
            cycle = multiplier_cycle(n)
            ti = to_bank(ti_addresses(n, cycle) >> 1).ravel()
            fi = to_bank(fi_positions(n) >> 1)
            words = to_bank(np.arange((n + 1) // 2))
            requests = slice_requests(n, lanes_per_beat)
            for k0 in first_blocks:
                lane_n.append(n)
                lane_k0.append(k0 % len(cycle))
                lane_orders.append(len(cycle))
                ti_base.append(offsets[0])
                fi_base.append(offsets[1])
                lane_base.append(offsets[2])
                request_base.append(offsets[3])
            for index, table in enumerate((ti, fi, words, requests)):
                (ti_tables, fi_tables, lane_tables, request_tables)[index].append(table)
                offsets[index] += len(table)
        self.ti_banks = np.concatenate(ti_tables).astype(np.int8)
        self.fi_banks = np.concatenate(fi_tables).astype(np.int8)
        self.lane_banks = np.concatenate(lane_tables).astype(np.int8)
        self.requests = np.concatenate(request_tables)
        self.n = np.array(lane_n, dtype=np.int64)
        self.size = 4 * self.n
        self.words = (self.n + 1) // 2
        self.k0 = np.array(lane_k0, dtype=np.int64)
        self.orders = np.array(lane_orders, dtype=np.int64)
        self.ti_base = np.array(ti_base, dtype=np.int64)
        self.fi_base = np.array(fi_base, dtype=np.int64)
        self.lane_base = np.array(lane_base, dtype=np.int64)
        self.request_base = np.array(request_base, dtype=np.int64)

    def run(self, max_symbol_factor=4):
        count = len(self.n)
        zeros = lambda: np.zeros(count, dtype=np.int64)
        n, size, words = self.n, self.size, self.words
        beats = self.beats
        double_fetch = self.lanes > 2
        last_read_block = 2
        last_write_block = 3

        # block 0 is written before the run starts
        read_block, read_index = zeros(), zeros()
        write_block, write_index = zeros() + 1, zeros()
        fifo = zeros()
        fi_symbol, fi_count = zeros(), zeros()
        fi_start, fi_worst = zeros(), zeros()
        fetch_word = words.copy()
        fetched, consumed = zeros(), zeros()
        out_symbol = zeros() - 1
        start = zeros() - 10 ** 9
        next_start = zeros() - 1
        need = zeros()
        underrun = np.zeros(count, dtype=bool)
        periods = np.zeros((count, len(MEASURED_SYMBOLS)), dtype=np.int64)
        streams = ("prefetch", "ti_read", "ti_write", "fi_write")
        busy = {name: zeros() for name in streams}
        blocked = {name: zeros() for name in streams}
        limit = (MEASURED_SYMBOLS.stop + 2) * beats * max_symbol_factor
        ready_need = np.minimum(LANE_QUEUE_CELLS, n)
        odd_last = (n % 2 == 1)

        t = 0
        while t < limit:
            # start a symbol
            starting = next_start == t
            if starting.any():
                out_symbol = np.where(starting, out_symbol + 1, out_symbol)
                for slot, p in enumerate(MEASURED_SYMBOLS):
                    mark = starting & (out_symbol == p + 1)
                    periods[mark, slot] = t - start[mark]
                start = np.where(starting, t, start)
                next_start = np.where(starting, -1, next_start)
                if (out_symbol >= MEASURED_SYMBOLS.stop).all():
                    break

            # requests of the four streams
            occupancy = fetched - consumed
            want_fetch = (fetch_word < words) & (occupancy + 2 <= LANE_QUEUE_CELLS)
            fetch_bank = np.where(want_fetch, self.lane_banks[self.lane_base + np.minimum(fetch_word, words - 1)], -1)
            if double_fetch:
                second = want_fetch & (fetch_word + 1 < words) & (occupancy + 4 <= LANE_QUEUE_CELLS)
                second_bank = self.lane_banks[self.lane_base + np.minimum(fetch_word + 1, words - 1)]
                second &= second_bank != fetch_bank
                second_bank = np.where(second, second_bank, -1)
            else:
                second = np.zeros(count, dtype=bool)
                second_bank = np.full(count, -1)

            read_sym = 4 * read_block + read_index // n
            want_read = ((write_block > read_block) & (read_sym == fi_symbol)
                         & (fifo < READ_FIFO_CELLS) & (read_block <= last_read_block))
            read_row = (self.k0 + read_block) % self.orders
            read_bank = self.ti_banks[self.ti_base + read_row * size + np.minimum(read_index, size - 1)]

            write_allowed = (read_block > write_block - 1) | ((read_block == write_block - 1) & (read_index > write_index))
            want_write = write_allowed & (write_block <= last_write_block)
            write_row = (self.k0 - 1 + write_block) % self.orders
            write_bank = self.ti_banks[self.ti_base + write_row * size + np.minimum(write_index, size - 1)]

            want_fi = (fifo > 0) & (fi_count < n)
            fi_bank = self.fi_banks[self.fi_base + np.minimum(fi_count, n - 1)]

            # fixed priority on each bank
            grant_fetch = want_fetch
            taken_a, taken_b = fetch_bank, second_bank
            grant_read = want_read & (read_bank != taken_a) & (read_bank != taken_b)
            taken_c = np.where(grant_read, read_bank, -1)
            grant_write = want_write & (write_bank != taken_a) & (write_bank != taken_b) & (write_bank != taken_c)
            taken_d = np.where(grant_write, write_bank, -1)
            grant_fi = (want_fi & (fi_bank != taken_a) & (fi_bank != taken_b)
                        & (fi_bank != taken_c) & (fi_bank != taken_d))
            for name, want, grant in (("prefetch", want_fetch, grant_fetch), ("ti_read", want_read, grant_read),
                                      ("ti_write", want_write, grant_write), ("fi_write", want_fi, grant_fi)):
                busy[name] += grant
                blocked[name] += want & ~grant

            # advance the streams
            fetched_before = fetched
            cells = np.where(odd_last & (fetch_word == words - 1), 1, 2)
            got = np.where(grant_fetch, cells, 0)
            fetch_word = fetch_word + grant_fetch
            cells = np.where(odd_last & (fetch_word == words - 1), 1, 2)
            got = got + np.where(second, cells, 0)
            fetch_word = fetch_word + second
            fetched = fetched + got

            fifo = fifo + grant_read - grant_fi
            fi_count = fi_count + grant_fi
            fi_done = grant_fi & (fi_count == n)
            fi_worst = np.where(fi_done, np.maximum(fi_worst, t + 1 - fi_start), fi_worst)

            read_index = read_index + grant_read
            wrap = read_index == size
            read_block = read_block + wrap
            read_index = np.where(wrap, 0, read_index)
            write_index = write_index + grant_write
            wrap = write_index == size
            write_block = write_block + wrap
            write_index = np.where(wrap, 0, write_index)

            # requests of the scheduler reach the lane queue two cycles later
            beat = t - start - 2
            active = (out_symbol >= 0) & (beat >= 0) & (beat < beats)
            consumed = consumed + np.where(active, self.requests[self.request_base + np.clip(beat, 0, beats - 1)], 0)
            underrun |= consumed > fetched_before

            # swap the halves
            swap = (fetch_word >= words) & (fi_count == n)
            fi_symbol = fi_symbol + swap
            fi_count = np.where(swap, 0, fi_count)
            fi_start = np.where(swap, t + 1, fi_start)
            fetch_word = np.where(swap, 0, fetch_word)

            # slice_ready and the scheduler's start
            pending = next_start < 0
            # the lane queue can hold the tail of one symbol and the head of the next
            ready = pending & (fetched >= (out_symbol + 1) * n + ready_need)
            next_start = np.where(ready, np.maximum(start + beats, t + READY_DELAY), next_start)
            measured = ready & (out_symbol >= MEASURED_SYMBOLS.start) & (out_symbol < MEASURED_SYMBOLS.stop)
            need = np.where(measured, np.maximum(need, t + READY_DELAY - start), need)
            t += 1

        finished = out_symbol >= MEASURED_SYMBOLS.stop
        return {
            "period": periods.max(axis=1),
            "need": need,
            "finished": finished,
            "underrun": underrun,
            "fi_cycles": fi_worst,
            "busy": busy,
            "blocked": blocked,
            "cycles": t,
        }


def dynamic_worst(args):
    """Worst symbol period over every block order of the given N values."""
    ns, lanes, bank_map = args
    cases = [(n, range(len(multiplier_cycle(n)))) for n in ns]
    batch = Batch(cases, lanes, bank_map)
    result = batch.run()
    rows = []
    for n in ns:
        mask = batch.n == n
        worst = int(np.argmax(result["period"][mask]))
        rows.append({
            "n": n,
            "orders": int(mask.sum()),
            "period": int(result["period"][mask].max()),
            "need": int(result["need"][mask].max()),
            "worst_multiplier": multiplier_cycle(n)[(int(batch.k0[mask][worst]) + 1) % int(batch.orders[mask][0])],
            "fi_cycles": int(result["fi_cycles"][mask].max()),
            "unfinished": int((~result["finished"][mask]).sum()),
            "underruns": int(result["underrun"][mask].sum()),
            "fi_blocked": float(result["blocked"]["fi_write"][mask].sum()
                                / max(1, (result["blocked"]["fi_write"][mask] + result["busy"]["fi_write"][mask]).sum())),
        })
    return rows


def bound(lanes):
    return RASTER_CARRIERS / lanes + 16


def chunks(values, parts):
    values = list(values)
    weights = sorted(values, key=lambda n: -len(multiplier_cycle(n)))
    groups = [[] for _ in range(parts)]
    loads = [0] * parts
    for n in weights:
        g = loads.index(min(loads))
        groups[g].append(n)
        loads[g] += len(multiplier_cycle(n))
    return [sorted(g) for g in groups if g]


def main():
    parser = argparse.ArgumentParser(description="Sweep the partition banks over every TI block order.")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--quick", action="store_true", help="only the named N values")
    options = parser.parse_args()
    began = time.time()
    named = [8, 9, 420, 421, 512, 600, 720, 839, 840]
    pool = multiprocessing.Pool(options.threads)

    # static runs, every N and every block order
    print("static runs: digit-sum map, N = 8 to 840, every block order", flush=True)
    all_n = named if options.quick else list(range(8, 841))
    static = pool.map(static_runs, all_n, chunksize=8)
    worst_ti = max(static, key=lambda r: r["ti_run"])
    print("  block orders simulated statically: %d" % sum(r["orders"] for r in static))
    print("  worst TI run %d (N = %d, m = %d), worst FI run %d, worst lane run %d" % (
        worst_ti["ti_run"], worst_ti["n"], worst_ti["ti_run_multiplier"],
        max(r["fi_run"] for r in static), max(r["lane_run"] for r in static)), flush=True)
    mod5 = static_runs(840, "mod5")
    print("  w mod 5 at N = 840: worst TI run %d (m = %d)" % (mod5["ti_run"], mod5["ti_run_multiplier"]), flush=True)

    # cycle model, every N and every block order
    dynamic_n = all_n
    print("cycle model: N = %d to %d, every block order, P = 2 and 1" % (dynamic_n[0], dynamic_n[-1]), flush=True)
    results = {}
    for lanes in (2, 1):
        rows = []
        for part in pool.imap_unordered(dynamic_worst, [(g, lanes, "digitsum") for g in chunks(dynamic_n, 4 * options.threads)]):
            rows += part
            print("  P = %d: %d of %d values of N done (%.0f s)" % (lanes, len(rows), len(dynamic_n), time.time() - began), flush=True)
        results[lanes] = sorted(rows, key=lambda r: r["n"])

    # P = 3 and 4, and w mod 5, at the largest N
    heavy = [840, 839, 720]
    for lanes in (3, 4):
        results[lanes] = dynamic_worst((heavy, lanes, "digitsum"))
        print("  P = %d done (%.0f s)" % (lanes, time.time() - began), flush=True)
    mod5_rows = dynamic_worst(([840], 2, "mod5"))
    pool.close()

    print()
    print("FIGURE bank_run_ti %d" % worst_ti["ti_run"])
    print("FIGURE bank_run_fi %d" % max(r["fi_run"] for r in static))
    print("FIGURE bank_run_lane %d" % max(r["lane_run"] for r in static))
    print("FIGURE bank_run_ti_mod5 %d" % mod5["ti_run"])
    failed = False
    print()
    print("named N, worst over every block order (symbol period / FI writer cycles)")
    print("%5s %7s %14s %14s" % ("N", "orders", "P = 1", "P = 2"))
    for n in named:
        one = next(r for r in results[1] if r["n"] == n)
        two = next(r for r in results[2] if r["n"] == n)
        print("%5d %7d %7d / %4d %7d / %4d" % (n, two["orders"], one["period"], one["fi_cycles"], two["period"], two["fi_cycles"]))
    print()
    print("%3s %8s %8s %10s %12s %10s %9s" % ("P", "bound", "worst", "FI cycles", "at N", "underruns", "verdict"))
    for lanes in (1, 2, 3, 4):
        rows = results[lanes]
        worst = max(rows, key=lambda r: r["period"])
        slowest = max(rows, key=lambda r: r["fi_cycles"])
        bad = any(r["unfinished"] or r["underruns"] for r in rows)
        ok = worst["period"] <= bound(lanes) and not bad
        verdict = "meets" if ok else "misses"
        print("%3d %8.0f %8d %10d %12d %10d %9s" % (
            lanes, bound(lanes), worst["period"], slowest["fi_cycles"], slowest["n"],
            sum(r["underruns"] for r in rows), verdict))
        print("FIGURE symbol_time_p%d %d" % (lanes, worst["period"]))
        print("FIGURE fi_write_cycles_p%d %d" % (lanes, max(r["fi_cycles"] for r in rows)))
        if lanes <= 2 and not ok:
            failed = True
        if lanes >= 3 and ok:
            failed = True
    row = mod5_rows[0]
    print("w mod 5, P = 2, N = 840: worst symbol %d cycles, FI writer %d cycles, underruns %d, unfinished %d" % (
        row["period"], row["fi_cycles"], row["underruns"], row["unfinished"]))
    print("FIGURE symbol_time_mod5_p2 %d" % row["period"])
    if row["period"] <= bound(2) and not row["unfinished"] and not row["underruns"]:
        failed = True
    print("sweep %s in %.0f s" % ("FAILED" if failed else "passed", time.time() - began))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
