# Nitratine-FB reference model

import os

LANES = 2
RASTER_CARRIERS = 3408
SLICES = 4
SLICE_CARRIERS_MAX = 840
TI_SYMBOLS = 4
BANKS = 5
FI_HALF_BASE = (336, 420)
HEADER_CELLS = 16
LANE_QUEUE_CELLS = 16
REQUEST_CREDITS = 11
REQUEST_PIPELINE = 8

DUMMY_CELL = 0x8FFF
HEADER_FLAG = 0x8000

# Set NFB_FAULT to run the self-tests against a broken unit and see them fail
# (ti, fi, mapper, gray, flag, header, packetizer, preamble, scheduler, bank,
# latency, revision, stall_seen, mbist_cell, mbist_order).
FAULT = os.environ.get("NFB_FAULT", "")


# cells

def stored_cell(label, plp, flag):
    return (flag << 15) | ((plp & 7) << 12) | (label & 0xFFF)


def cell_label(cell):
    return cell & 0xFFF


def cell_plp(cell):
    return (cell >> 12) & 7


def cell_flag(cell):
    return (cell >> 15) & 1


# mapper

def constellation_bits(mode):
    mode &= 7
    if mode >= 6 and FAULT != "mapper":
        return 1
    return mode + 1


def gray_decode(g):
    if FAULT == "gray":
        return g
    j = 0
    while g:
        j ^= g
        g >>= 1
    return j


def level(g, m):
    return 2 * gray_decode(g) - ((1 << m) - 1)


def saturate12(x):
    return max(-2048, min(2047, x))


def scale_sample(lev, scale):
    if FAULT == "mapper":
        return (((lev * scale) >> 5) + 2048) % 4096 - 2048
    return saturate12((lev * scale + 16) >> 5)


def map_label(label, mode, scale):
    m = constellation_bits(mode)
    field = (1 << m) - 1
    g_i = (label >> m) & field
    g_q = label & field
    if FAULT == "mapper":
        g_i, g_q = g_q, g_i
    return scale_sample(level(g_i, m), scale), scale_sample(level(g_q, m), scale)


def map_cell(cell, plp_mode, plp_scale, header_scale):
    if cell_flag(cell) and FAULT != "flag":
        return map_label(cell_label(cell) & 3, 0, header_scale)
    plp = cell_plp(cell)
    return map_label(cell_label(cell), plp_mode[plp], plp_scale[plp])


def pack_iq(i, q):
    return ((i & 0xFFF) << 12) | (q & 0xFFF)


# FECFrame header

def header_code(word):
    word &= 0xFFFF
    rotated = ((word << 1) | (word >> 15)) & 0xFFFF
    upper = word ^ rotated ^ 0xB38F
    if FAULT == "header":
        upper = word ^ 0xB38F
    return (upper << 16) | word


def header_cells(word, plp):
    code = header_code(word)
    return [stored_cell((code >> (2 * h)) & 3, plp, 1) for h in range(HEADER_CELLS)]


# packetizer

class Packetizer:

    def __init__(self, frame_cells, header_words):
        self.frame_cells = frame_cells
        self.header_words = header_words
        self.remaining = 0
        self.frame_errors = 0
        self.dummies = 0

    def in_frame(self):
        return self.remaining > 0

    def push(self, bicm):
        start = (bicm >> 15) & 1
        plp = cell_plp(bicm)
        data = stored_cell(cell_label(bicm), plp, 0)
        out = []
        if start:
            if self.remaining:
                self.frame_errors += 1
            out += header_cells(self.header_words[plp], plp)
            self.remaining = max(1, self.frame_cells[plp] & 0xFFFF)
            if FAULT == "packetizer":
                self.remaining -= 1
        elif not self.remaining:
            self.frame_errors += 1
        out.append(data)
        if self.remaining:
            self.remaining -= 1
        return out

    def dummy(self):
        assert not self.remaining or FAULT == "packetizer", "dummy inside a FECFrame"
        self.dummies += 1
        return DUMMY_CELL


# time interleaver

def ti_multiplier(k, n):
    mod = 4 * n - 1
    if FAULT == "ti":
        return 1 if k % 2 == 0 else 4 % mod
    return pow(4, k, mod)


def ti_address(j, m, n):
    size = 4 * n
    if j == size - 1:
        return size - 1
    return (j * m) % (size - 1)


def ti_fill(j, counts):
    return (j // 4) >= counts[j % 4]


def ti_kept(i, n, counts):
    return (i % n) < counts[i // n]


def clamp_counts(n, counts):
    n = min(max(n, 8), SLICE_CARRIERS_MAX)
    return n, [min(max(c, 1), n) for c in counts]


class TimeInterleaver:
    """In-place block interleaver over consecutive blocks."""

    def __init__(self, n=840, counts=(840, 840, 840, 840)):
        self.memory = [None] * (4 * SLICE_CARRIERS_MAX)
        self.n, self.counts = clamp_counts(n, list(counts))
        self.block = 0
        self.relative = 0
        self.held = None

    def _read_block(self):
        n, counts, k = self.held
        m = ti_multiplier(k + 1, n)
        symbols = [[] for _ in range(TI_SYMBOLS)]
        for i in range(4 * n):
            if ti_kept(i, n, counts):
                symbols[i // n].append(self.memory[ti_address(i, m, n)])
        return symbols

    def push_block(self, cells, n=None, counts=None):
        """Write one block; return the symbols of the block it follows."""
        if n is not None:
            n, counts = clamp_counts(n, list(counts))
        else:
            n, counts = self.n, self.counts
        drained = []
        if self.held is not None and n != self.held[0]:
            drained = self._read_block()
            self.held = None
            self.relative = 0
        k = self.relative
        m = ti_multiplier(k, n)
        positions = [j for j in range(4 * n) if not ti_fill(j, counts)]
        assert len(cells) == len(positions), "block needs %d cells" % len(positions)
        out = [[] for _ in range(TI_SYMBOLS)]
        filled = iter(cells)
        old = self.held
        old_m = ti_multiplier(old[2] + 1, n) if old else None
        for j in range(4 * n):
            address = ti_address(j, m, n)
            # read before write, on the same address sequence
            if old is not None and ti_kept(j, n, old[1]):
                assert ti_address(j, old_m, n) == address
                out[j // n].append(self.memory[address])
            if not ti_fill(j, counts):
                self.memory[address] = next(filled)
        self.held = (n, counts, k)
        self.n, self.counts = n, counts
        self.block += 1
        self.relative += 1
        return drained if drained else (out if old is not None else [])

    def flush(self):
        if self.held is None:
            return []
        symbols = self._read_block()
        self.held = None
        return symbols


def ti_reference(cells, n, counts):
    """Direct rectangular definition: symbol s carries positions 4c+s, c < n_s."""
    positions = [j for j in range(4 * n) if not ti_fill(j, counts)]
    by_position = dict(zip(positions, cells))
    return [[by_position[4 * c + s] for c in range(counts[s])] for s in range(TI_SYMBOLS)]


# frequency interleaver

def bitrev10(t):
    return int("{:010b}".format(t)[::-1], 2)


def fi_permutation(n):
    if FAULT == "fi":
        return [bitrev10(t) % n for t in range(n)]
    return [a for a in (bitrev10(t) for t in range(1024)) if a < n]


def fi_symbol(cells):
    n = len(cells)
    half = [None] * n
    for q, a in enumerate(fi_permutation(n)):
        half[a] = cells[q]
    return half


# bank map

def digit_sum5(w):
    s = 0
    while w:
        s += w % 5
        w //= 5
    return s


def bank_of_word(w):
    if FAULT == "bank":
        return w % BANKS
    return digit_sum5(w) % BANKS


def bank_row(w, base=0):
    return bank_of_word(w), base + w // BANKS


# slice

class SliceModel:
    """Cell path of one partition, from BICM cells to mapped symbols."""

    def __init__(self):
        self.regs = {
            "TI_CELLS": 840,
            "SYMBOL_CELLS": [840] * 4,
            "HEADER_SCALE": 1024,
        }
        self.plp_mode = [0] * 8
        self.plp_scale = [1024] * 8
        self.plp_frame_cells = [8100] * 8
        self.plp_header = [0] * 8
        self.commits = {}
        self.packetizer = Packetizer(self.plp_frame_cells, self.plp_header)
        self.ti = TimeInterleaver()
        self.pending = []
        self.symbols = []

    def commit(self, block, n, counts):
        self.commits[block] = (n, list(counts))

    def feed(self, bicm_cells, dummies_before=None):
        """Run cells through; dummies_before maps a cell index to a dummy count."""
        dummies_before = dummies_before or {}
        for index, bicm in enumerate(bicm_cells):
            for _ in range(dummies_before.get(index, 0)):
                self._store(self.packetizer.dummy())
            for cell in self.packetizer.push(bicm):
                self._store(cell)

    def stop_between_frames(self):
        """The stream stops between frames: dummies complete the block being written."""
        assert not self.packetizer.in_frame(), "the stream stopped inside a FECFrame"
        while self.pending:
            self._store(self.packetizer.dummy())

    def _store(self, cell):
        self.pending.append(cell)
        block = self.ti.block
        n, counts = self.commits.get(block, (self.ti.n, self.ti.counts))
        n, counts = clamp_counts(n, counts)
        if len(self.pending) == sum(counts):
            symbols = self.ti.push_block(self.pending, n, counts)
            self.pending = []
            self._emit(symbols)

    def _emit(self, symbols):
        for cells in symbols:
            half = fi_symbol(cells)
            self.symbols.append([map_cell(c, self.plp_mode, self.plp_scale,
                                          self.regs["HEADER_SCALE"]) for c in half])

    def flush(self):
        self._emit(self.ti.flush())


# top: pilot map, scheduler, preamble

def pilot_entry(scattered=0, continual=0, prbs=0, preamble=0):
    return (scattered & 15) | (continual << 4) | (prbs << 5) | (preamble << 6)


class TopConfig:

    def __init__(self, lanes=LANES):
        self.lanes = lanes
        self.slice_start = [24 + 840 * s for s in range(SLICES)]
        self.slice_end = [24 + 840 * s + 839 for s in range(SLICES)]
        self.slice_enable = 0xF
        self.notch_start = [0] * 4
        self.notch_end = [0] * 4
        self.notch_enable = 0
        self.pilot_scale_sp = 1400
        self.pilot_scale_cp = 1400
        self.pilot_scale_pre = 1400
        self.l1_scale = 1024
        self.l1_mode = 1
        self.l1_cells = 2840
        self.l1_offset = 0
        self.frame_symbols = 448
        self.pilot_map = [0] * 4096

    def notched(self, k):
        return any((self.notch_enable >> b) & 1 and self.notch_start[b] <= k <= self.notch_end[b]
                   for b in range(4))

    def owner(self, k):
        for s in range(SLICES):
            if (self.slice_enable >> s) & 1 and self.slice_start[s] <= k <= self.slice_end[s]:
                return s
        return None

    def beats(self):
        return -(-RASTER_CARRIERS // self.lanes)


def pilot_sample(prbs, scale):
    return saturate12(-scale if prbs else scale), 0


def data_symbol_plan(cfg, phase):
    """Source of every carrier: ('zero',), ('pilot', i, q) or ('slice', s)."""
    plan = []
    for k in range(cfg.beats() * cfg.lanes):
        entry = cfg.pilot_map[k] if k < RASTER_CARRIERS else 0
        if k >= RASTER_CARRIERS or cfg.notched(k):
            plan.append(("zero",))
        elif entry & 0x10:
            plan.append(("pilot",) + pilot_sample(entry & 0x20, cfg.pilot_scale_cp))
        elif (entry >> (0 if FAULT == "scheduler" else phase)) & 1:
            plan.append(("pilot",) + pilot_sample(entry & 0x20, cfg.pilot_scale_sp))
        elif cfg.owner(k) is not None:
            plan.append(("slice", cfg.owner(k)))
        else:
            plan.append(("zero",))
    return plan


def slice_cell_counts(cfg):
    """Cells each slice gives to each phase, for SYMBOL_CELLS."""
    counts = [[0] * 4 for _ in range(SLICES)]
    for phase in range(4):
        for source in data_symbol_plan(cfg, phase):
            if source[0] == "slice":
                counts[source[1]][phase] += 1
    return counts


def data_symbol(cfg, phase, slice_cells):
    """Samples of one data symbol; slice_cells[s] is the list of its symbol's samples."""
    taken = [0] * SLICES
    samples = []
    underruns = [0] * SLICES
    for source in data_symbol_plan(cfg, phase):
        if source[0] == "slice":
            s = source[1]
            if taken[s] < len(slice_cells[s]):
                samples.append(slice_cells[s][taken[s]])
            else:
                samples.append((0, 0))
                underruns[s] += 1
            taken[s] += 1
        elif source[0] == "pilot":
            samples.append(source[1:])
        else:
            samples.append((0, 0))
    short = [int(taken[s] < len(slice_cells[s])) for s in range(SLICES)]
    return samples, underruns, short


class PreambleBuilder:

    def __init__(self):
        self.buffers = [[0] * 512 * 4, [0] * 512 * 4]
        self.length = 0
        self.position = 0
        self.complete = False

    def write(self, l1_cell, l1_cells_reg):
        assert not self.complete
        if (l1_cell >> 15) & 1 or self.position == 0:
            self.position = 0
            self.length = min(max(l1_cells_reg & 0xFF8, 8), 2840)
        i = self.position
        c = self.length // 8
        p = (i % 8) * c + i // 8
        if FAULT == "preamble":
            p = i
        w = p // 4
        self.buffers[w % 2][(w // 2) * 4 + p % 4] = l1_cell & 0xFFF
        self.position += 1
        if self.position == self.length:
            self.complete = True
            self.position = 0

    def stored(self, p):
        w = p // 4
        return self.buffers[w % 2][(w // 2) * 4 + p % 4]

    def preamble(self, cfg):
        assert self.complete
        length = self.length
        index = cfg.l1_offset if cfg.l1_offset < length else 0
        samples = []
        for k in range(cfg.beats() * cfg.lanes):
            entry = cfg.pilot_map[k] if k < RASTER_CARRIERS else 0
            pilot = entry & 0x40
            if k >= RASTER_CARRIERS:
                samples.append((0, 0))
            elif cfg.notched(k):
                samples.append((0, 0))
                if not pilot and FAULT != "preamble":
                    index = (index + 1) % length
            elif pilot:
                samples.append(pilot_sample(entry & 0x20, cfg.pilot_scale_pre))
            else:
                samples.append(map_label(self.stored(index), cfg.l1_mode, cfg.l1_scale))
                index = (index + 1) % length
        self.complete = False
        return samples


def l1_reference(cells, length):
    """Interleaved L1 order: the block as the preamble reads it from offset 0."""
    c = length // 8
    by_position = {}
    for i, cell in enumerate(cells):
        by_position[(i % 8) * c + i // 8] = cell
    return [by_position[p] for p in range(length)]


def to_beats(samples, lanes):
    return [tuple(samples[b * lanes:(b + 1) * lanes]) for b in range(len(samples) // lanes)]


# output stage and the request latency at the ports

def output_stage(symbol_lengths, ready, credits=REQUEST_CREDITS, pipeline=REQUEST_PIPELINE,
                 credit_return=1, symbol_gap=0, cycles=None):
    """Cycle model of the credits, the pipeline and the output queue.

    ready(t) gives ifft_ready in cycle t.  Returns, per cycle, (valid, ready,
    beat or None) and, per beat, whether it starts a symbol.
    """
    if FAULT == "latency":
        pipeline += 4
    firsts = []
    for length in symbol_lengths:
        firsts += [True] + [False] * (length - 1)
    total = len(firsts)
    issued = 0
    in_flight = 0
    returns = {}
    arrivals = {}
    queue = []
    trace = []
    wait = 0
    t = 0
    while issued < total or queue or arrivals:
        in_flight -= returns.pop(t, 0)
        if issued < total:
            if firsts[issued] and wait > 0:
                wait -= 1
            elif in_flight < credits:
                arrivals.setdefault(t + pipeline, []).append(issued)
                in_flight += 1
                issued += 1
                if issued < total and firsts[issued]:
                    wait = symbol_gap
        for beat in arrivals.pop(t, []):
            queue.append(beat)
        r = ready(t)
        valid = bool(queue)
        beat = queue[0] if queue else None
        trace.append((valid, r, beat))
        if valid and r:
            queue.pop(0)
            returns[t + credit_return] = returns.get(t + credit_return, 0) + 1
        t += 1
        if cycles and t >= cycles:
            break
    return trace, firsts


def request_latency(trace, firsts):
    """Per-beat request latency as the interface defines it at the ports."""
    first_seen = {}
    transfer = {}
    stalls = [0]
    for t, (valid, r, beat) in enumerate(trace):
        if valid and beat not in first_seen:
            first_seen[beat] = t
        if valid and r:
            transfer[beat] = t
        stalls.append(stalls[-1] + int(valid and not r))
    latency = []
    request = []
    for b in range(len(transfer)):
        a = first_seen[b]
        if firsts[b]:
            q = a - REQUEST_PIPELINE
        else:
            q = request[b - 1] + 1
            if b >= REQUEST_CREDITS:
                q = max(q, transfer[b - REQUEST_CREDITS] + 1)
        request.append(q)
        latency.append((a - q) - (stalls[a] - stalls[max(q, 0)]))
    return latency


def symbol_cycles(trace, firsts, skip=1):
    starts = [t for t, (valid, r, beat) in enumerate(trace)
              if valid and r and firsts[beat]]
    gaps = [b - a for a, b in zip(starts, starts[1:])]
    return max(gaps[skip - 1:]) if len(gaps) >= skip else None


# top registers

TOP_ID = 0x4E464203 if FAULT != "revision" else 0x4E464202
SLICE_ID = 0x5C02


def stall_seen(cycles, flag=0):
    """STATUS[3] after each clk cycle, from (stall, clear) pairs, where clear
    is a write of 1 to STATUS[3]; a stall in the clear's cycle wins."""
    trace = []
    for stall, clear in cycles:
        if FAULT == "stall_seen":
            flag = 0 if clear else int(stall or flag)
        else:
            flag = int(stall or (flag and not clear))
        trace.append(flag)
    return trace


# memory test

MBIST_ROWS = 512
MBIST_BUSY = 1 << 0
MBIST_DONE = 1 << 1
MBIST_REFUSED = 1 << 2
MBIST_FAILED = 1 << 3
MBIST_MACRO_FLAGS = 8
MBIST_FIRST_ACCESS_EDGE = 2
MBIST_COMPARE_DELAY = 2

# Element 12 writes d = 1 into the row's own cell and reads the whole word back
MBIST_ELEMENTS = (
    ("solid", "up", (("write", 0),)),
    ("solid", "up", (("read", 0), ("write", 1))),
    ("solid", "up", (("read", 1), ("write", 0))),
    ("solid", "down", (("read", 0), ("write", 1))),
    ("solid", "down", (("read", 1), ("write", 0))),
    ("solid", "up", (("read", 0),)),
    ("checkerboard", "up", (("write", 0),)),
    ("checkerboard", "up", (("read", 0), ("write", 1))),
    ("checkerboard", "up", (("read", 1), ("write", 0))),
    ("checkerboard", "down", (("read", 0), ("write", 1))),
    ("checkerboard", "down", (("read", 1), ("write", 0))),
    ("checkerboard", "up", (("read", 0),)),
    ("checkerboard", "up", (("masked write", 1), ("masked read", 1))),
)


class MbistMacro:
    """A macro as its controller tests it: cell c of row r is r mod cells."""

    def __init__(self, name, width, cell_bits, cells):
        self.name = name
        self.width = width
        self.cell_bits = cell_bits
        self.cells = cells

    def cell_mask(self, row, fixed_cell=None):
        cell = row % self.cells if fixed_cell is None else fixed_cell
        if FAULT == "mbist_cell":
            cell = 0
        return ((1 << self.cell_bits) - 1) << (self.cell_bits * cell)


MBIST_LEVELS = {
    "partition": tuple(MbistMacro("bank %d" % b, 32, 16, 2) for b in range(BANKS)),
    "top": (MbistMacro("pilot map", 64, 32, 2), MbistMacro("L1 buffer 0", 64, 16, 4),
            MbistMacro("L1 buffer 1", 64, 16, 4)),
}


def mbist_accesses():
    """Every access of a test in order, as (element, row, operation, d)."""
    for element, (background, direction, operations) in enumerate(MBIST_ELEMENTS):
        rows = range(MBIST_ROWS)
        if direction == "down" and FAULT != "mbist_order":
            rows = reversed(rows)
        for row in rows:
            for operation, d in operations:
                yield element, row, operation, d


def mbist_word(width, background, row, d):
    ones = (1 << width) - 1
    if background == "solid":
        return ones if d else 0
    odd_bits = sum(1 << i for i in range(1, width, 2))
    word = odd_bits if row % 2 == 0 else ones ^ odd_bits
    return word ^ ones if d else word


class SramFault:
    """A fault inside one macro's core.

    stuck0, stuck1: bit `bit` of row `row` always holds 0 or 1.
    rise, fall: bit `bit` of row `row` cannot rise from 0 to 1, or cannot fall.
    alias: every access to row `row` is made on the cells of row `target`,
    whose own accesses are unchanged, and row `row`'s cells are never reached.
    mask0, mask1: bit-mask bit `bit` reaches the core as 0 or 1 in every write.
    """

    KINDS = ("stuck0", "stuck1", "rise", "fall", "alias", "mask0", "mask1")

    def __init__(self, kind, row=0, bit=0, target=0):
        assert kind in self.KINDS, kind
        self.kind = kind
        self.row = row
        self.bit = bit
        self.target = target

    def __repr__(self):
        return "SramFault(%r, row=%d, bit=%d, target=%d)" % (self.kind, self.row, self.bit, self.target)


class SramModel:
    """The words of one macro, with every access passed through its faults."""

    def __init__(self, width, faults=(), fill=0):
        self.width = width
        self.faults = list(faults)
        self.words = [fill] * MBIST_ROWS

    def _row(self, address):
        for fault in self.faults:
            if fault.kind == "alias" and fault.row == address:
                return fault.target
        return address

    def _stuck(self, row, word):
        for fault in self.faults:
            if fault.kind in ("stuck0", "stuck1") and fault.row == row:
                word = word | (1 << fault.bit) if fault.kind == "stuck1" else word & ~(1 << fault.bit)
        return word

    def write(self, address, data, mask):
        for fault in self.faults:
            if fault.kind == "mask0":
                mask &= ~(1 << fault.bit)
            elif fault.kind == "mask1":
                mask |= 1 << fault.bit
        row = self._row(address)
        old = self.words[row]
        new = (old & ~mask) | (data & mask)
        for fault in self.faults:
            if fault.kind in ("rise", "fall") and fault.row == row:
                held = (old >> fault.bit) & 1
                blocked = held == 0 if fault.kind == "rise" else held == 1
                if blocked:
                    new = (new & ~(1 << fault.bit)) | (held << fault.bit)
        self.words[row] = self._stuck(row, new)

    def read(self, address):
        row = self._row(address)
        return self._stuck(row, self.words[row])


class MbistResult:
    def __init__(self, flags, first, cycles, compares, failing, words):
        self.flags = flags
        self.first = first
        self.cycles = cycles
        self.compares = compares
        self.failing = failing
        self.words = words

    @property
    def status(self):
        return MBIST_DONE | (MBIST_FAILED if self.flags else 0) | (self.flags << MBIST_MACRO_FLAGS)

    @property
    def fail(self):
        if self.first is None:
            return 0
        macro, row, element = self.first
        return row | (element << 9) | (macro << 13)

    def __repr__(self):
        return "MbistResult(status=0x%04X, fail=0x%04X, cycles=%d, first=%s)" % (
            self.status, self.fail, self.cycles, self.first)


def mbist_inject_registers(macro, bit, row, element):
    """MBIST_INJECT_ROW and MBIST_INJECT_BIT for an injection."""
    assert 0 <= macro < 8 and 0 <= bit < 64 and 0 <= row < MBIST_ROWS and 0 <= element < 16
    return row | (element << 9), bit | (macro << 8)


def mbist_run(level, faults=None, inject=None, fill=0, fixed_cell=None):
    """One memory test of a level, access by access.

    faults maps a macro number to its SramFault list, inject is (macro, bit,
    row, element) with INJECT = 1, fill is every word's value at the start and
    fixed_cell, for comparison only, masks that cell in every row of element
    12 instead of the rotating one.
    """
    macros = MBIST_LEVELS[level]
    faults = faults or {}
    assert all(0 <= m < len(macros) for m in faults), "a fault names a macro the level lacks"
    memories = [SramModel(macro.width, faults.get(m, ()), fill) for m, macro in enumerate(macros)]
    flags = 0
    first = None
    compares = 0
    failing = 0
    accesses = 0
    for element, row, operation, d in mbist_accesses():
        accesses += 1
        background = MBIST_ELEMENTS[element][0]
        reading = operation in ("read", "masked read")
        compares += reading
        for m, (macro, memory) in enumerate(zip(macros, memories)):
            word = mbist_word(macro.width, background, row, d)
            ones = (1 << macro.width) - 1
            cell = macro.cell_mask(row, fixed_cell)
            if operation == "write":
                memory.write(row, word, ones)
            elif operation == "masked write":
                memory.write(row, word, cell)
            else:
                expected = word
                if operation == "masked read":
                    expected = (word & cell) | (mbist_word(macro.width, background, row, 0) & ~cell)
                if inject and inject[0] == m and inject[2] == row and inject[3] == element \
                        and inject[1] < macro.width:
                    expected ^= 1 << inject[1]
                if memory.read(row) != expected:
                    failing += 1
                    flags |= 1 << m
                    if first is None:
                        first = (m, row, element)
    cycles = (accesses - 1) + MBIST_FIRST_ACCESS_EDGE + MBIST_COMPARE_DELAY + 1
    return MbistResult(flags, first, cycles, compares, failing, [memory.words for memory in memories])


def mbist_digest(words):
    """A 64-bit FNV-1a digest of a macro's words, row 0 first, one step a word."""
    value = 0xCBF29CE484222325
    for word in words:
        value = ((value ^ word) * 0x100000001B3) & ((1 << 64) - 1)
    return value
