# Reference model self-tests

import random

import pytest

import bank_sweep
import nfb_model as nfb


def run_blocks(n, counts, blocks, changes=None):
    """Push numbered cells through the in-place interleaver block by block."""
    changes = changes or {}
    ti = nfb.TimeInterleaver(n, counts)
    written = []
    read = []
    for k in range(blocks):
        n, counts = changes.get(k, (n, counts))
        cells = [(k, x) for x in range(sum(counts))]
        written.append((cells, n, counts))
        symbols = ti.push_block(cells, n, counts)
        if symbols:
            read.append(symbols)
    read.append(ti.flush())
    return written, read


def mismatches(written, read):
    bad = 0
    for (cells, n, counts), symbols in zip(written, read):
        expected = nfb.ti_reference(cells, n, counts)
        bad += sum(a != b for s in range(4) for a, b in zip(expected[s], symbols[s]))
        bad += sum(abs(len(expected[s]) - len(symbols[s])) for s in range(4))
    return bad + abs(len(written) - len(read))


# time interleaver

def test_ti_ten_blocks_n840():
    print("ten consecutive blocks at N = 840")
    written, read = run_blocks(840, [840] * 4, 10)
    assert mismatches(written, read) == 0


@pytest.mark.parametrize("n, counts", [(8, [8, 8, 8, 8]), (13, [13, 12, 13, 11]), (9, [1, 9, 5, 9])])
def test_ti_ten_blocks_small(n, counts):
    print("ten consecutive blocks at N = %d, n_s = %s" % (n, counts))
    written, read = run_blocks(n, counts, 10)
    assert mismatches(written, read) == 0


def test_ti_pilot_phase_counts():
    # scattered pilots one every 96 carriers in each phase of a slice of 840
    written, read = run_blocks(832, [831, 831, 831, 832], 9)
    assert mismatches(written, read) == 0
    assert [len(s) for s in read[0]] == [831, 831, 831, 832]


def test_ti_whole_multiplier_cycle_small():
    n = 8
    cycle = len(bank_sweep.multiplier_cycle(n))
    written, read = run_blocks(n, [n] * 4, 2 * cycle + 1)
    assert mismatches(written, read) == 0


def test_ti_n_change_drains_old_block():
    changes = {3: (420, [420] * 4), 7: (840, [837, 838, 839, 840])}
    written, read = run_blocks(840, [840] * 4, 12, changes)
    assert mismatches(written, read) == 0


# frequency interleaver

def test_fi_is_a_permutation():
    for n in range(1, 841):
        assert sorted(nfb.fi_permutation(n)) == list(range(n))


def test_fi_first_positions():
    assert nfb.fi_permutation(840)[:6] == [0, 512, 256, 768, 128, 640]
    assert nfb.fi_permutation(600)[:6] == [0, 512, 256, 128, 384, 64]


# mapper

@pytest.mark.parametrize("label, mode, scale, expected", [
    (0b10, 0, 1024, (32, -32)),
    (0b01, 0, 1024, (-32, 32)),
    (32 << 6, 5, 1024, (2016, -2016)),
    (0, 5, 4095, (-2048, -2048)),
    (0xFFF, 5, 4095, (2047, 2047)),
    ((3 << 2) | 1, 1, 48, (2, -1)),
    (0b10, 6, 1024, (32, -32)),
    (0b10, 7, 1024, (32, -32)),
])
def test_mapper_corners(label, mode, scale, expected):
    assert nfb.map_label(label, mode, scale) == expected


def test_mapper_rounding_half_up():
    assert nfb.scale_sample(1, 48) == 2
    assert nfb.scale_sample(-1, 48) == -1
    assert nfb.scale_sample(-1, 16) == 0
    assert nfb.scale_sample(63, 4095) == 2047


def test_gray_neighbours_differ_in_one_bit():
    for m in range(1, 7):
        by_level = {nfb.level(g, m): g for g in range(1 << m)}
        assert sorted(by_level) == list(range(-(1 << m) + 1, 1 << m, 2))
        for lev in range(-(1 << m) + 1, (1 << m) - 1, 2):
            assert bin(by_level[lev] ^ by_level[lev + 2]).count("1") == 1


def test_header_and_dummy_cells():
    plp_mode, plp_scale = [5] * 8, [4095] * 8
    assert nfb.map_cell(nfb.DUMMY_CELL, plp_mode, plp_scale, 1024) == (32, 32)
    header = nfb.stored_cell(2, 3, 1)
    assert nfb.map_cell(header, plp_mode, plp_scale, 1024) == (32, -32)


# packetizer

def test_header_code():
    assert nfb.header_code(0x0000) == 0xB38F0000
    assert nfb.header_code(0xFFFF) == 0xB38FFFFF
    assert nfb.header_code(0x0001) == 0xB38C0001
    assert nfb.header_code(0x8000) == 0x338E8000


def test_packetizer_frames_and_dummies():
    frame_cells = [5] * 8
    packetizer = nfb.Packetizer(frame_cells, [0x1234] * 8)
    out = packetizer.push((1 << 15) | (2 << 12) | 7)
    assert len(out) == nfb.HEADER_CELLS + 1
    assert all(nfb.cell_flag(c) and nfb.cell_plp(c) == 2 for c in out[:16])
    assert out[16] == nfb.stored_cell(7, 2, 0)
    for x in range(3):
        packetizer.push((2 << 12) | x)
    with pytest.raises(AssertionError):
        packetizer.dummy()
    packetizer.push(2 << 12)
    assert packetizer.dummy() == nfb.DUMMY_CELL
    packetizer.push(2 << 12)
    assert packetizer.frame_errors == 1


def test_stream_stop_completes_the_block():
    model = nfb.SliceModel()
    model.commit(0, 40, [40] * 4)
    model.plp_frame_cells[0] = 120
    frames = [[(1 << 15) if x == 0 else x for x in range(120)] for _ in range(3)]
    model.feed([cell for frame in frames for cell in frame])
    assert len(model.pending) == 3 * (nfb.HEADER_CELLS + 120) - 2 * 160
    model.stop_between_frames()
    assert model.pending == []
    assert model.packetizer.dummies == 160 - 88
    model.flush()
    assert len(model.symbols) == 12


def test_stream_stop_before_the_first_block():
    model = nfb.SliceModel()
    model.commit(0, 120, [120] * 4)
    model.plp_frame_cells[3] = 85
    model.plp_frame_cells[5] = 33
    frames = [[(1 << 15) | (plp << 12) if x == 0 else (plp << 12) | x for x in range(cells)]
              for plp, cells in ((3, 85), (5, 33))]
    model.feed([cell for frame in frames for cell in frame])
    model.stop_between_frames()
    assert model.packetizer.dummies == 480 - (85 + 33 + 2 * nfb.HEADER_CELLS)
    model.flush()
    assert len(model.symbols) == 4


# banks

def test_bank_map_examples():
    assert nfb.bank_row(420) == (3, 84)
    assert nfb.bank_row(7, 420) == (3, 421)
    assert [nfb.bank_of_word(w) for w in range(6)] == [0, 1, 2, 3, 4, 1]


def test_bank_map_spreads_a_column_step():
    # a column step of 420 words must not stay on one bank
    assert len({nfb.bank_of_word(420 * c + 3) for c in range(4)}) > 1


def test_sweep_mod5_run_and_digit_sum_run():
    print("static runs at N = 840, every block order")
    assert bank_sweep.static_runs(840, "mod5")["ti_run"] == 672
    assert bank_sweep.static_runs(840)["ti_run"] < 64


def test_sweep_meets_at_p2_and_misses_at_p4():
    print("cycle model at N = 840, every block order, P = 2 and 4")
    two = bank_sweep.dynamic_worst(([840], 2, "digitsum"))[0]
    assert two["period"] <= bank_sweep.bound(2) and not two["underruns"] and not two["unfinished"]
    four = bank_sweep.dynamic_worst(([840], 4, "digitsum"))[0]
    assert four["period"] > bank_sweep.bound(4)


# top

def test_slice_cell_counts_with_moving_pilots():
    cfg = nfb.TopConfig()
    cfg.slice_start = [96, 1056, 2016, 2976]
    cfg.slice_end = [935, 1895, 2855, 3407]
    for k in range(nfb.RASTER_CARRIERS):
        cfg.pilot_map[k] = nfb.pilot_entry(scattered=(1 << (k % 96 // 24)) if k % 24 == 0 else 0)
    counts = nfb.slice_cell_counts(cfg)
    assert counts[0] == [831, 831, 831, 832]


def test_preamble_reads_the_interleaved_block():
    cfg = nfb.TopConfig()
    cfg.l1_cells = 24
    cfg.l1_mode = 5
    cfg.l1_scale = 32
    builder = nfb.PreambleBuilder()
    cells = [(1 << 15) | 100] + [100 + i for i in range(1, 24)]
    for cell in cells:
        builder.write(cell, cfg.l1_cells)
    assert builder.complete
    expected = nfb.l1_reference([c & 0xFFF for c in cells], 24)
    assert expected[:4] == [100, 108, 116, 101]
    samples = builder.preamble(cfg)
    assert samples[:24] == [nfb.map_label(x, 5, 32) for x in expected]


def test_preamble_notch_skips_l1_cells():
    cfg = nfb.TopConfig()
    cfg.l1_cells = 8
    cfg.notch_enable = 1
    cfg.notch_start[0], cfg.notch_end[0] = 2, 3
    cfg.pilot_map[3] = nfb.pilot_entry(preamble=1)
    builder = nfb.PreambleBuilder()
    for i in range(8):
        builder.write(i | (1 << 15 if i == 0 else 0), 8)
    samples = builder.preamble(cfg)
    order = nfb.l1_reference(list(range(8)), 8)
    assert samples[:5] == [nfb.map_label(order[0], 1, 1024), nfb.map_label(order[1], 1, 1024),
                           (0, 0), (0, 0), nfb.map_label(order[3], 1, 1024)]


def test_request_latency_bound_with_stalls():
    rng = random.Random(7)
    for probability in (1.0, 0.9, 0.5):
        for credit_return in (1, 2):
            trace, firsts = nfb.output_stage([1704] * 3, lambda t: rng.random() < probability,
                                             credit_return=credit_return, symbol_gap=4)
            latency = nfb.request_latency(trace, firsts)
            print("ready %.1f, credit return %d: worst %d" % (probability, credit_return, max(latency)))
            assert max(latency) <= nfb.REQUEST_CREDITS
            if probability == 1.0:
                assert set(latency) == {8}


def test_request_latency_sees_a_long_path():
    trace, firsts = nfb.output_stage([200], lambda t: True, pipeline=12)
    assert max(nfb.request_latency(trace, firsts)) > nfb.REQUEST_CREDITS


def test_symbol_cycles_at_full_rate():
    trace, firsts = nfb.output_stage([1704] * 4, lambda t: True, symbol_gap=5)
    assert nfb.symbol_cycles(trace, firsts) <= 3408 / 2 + 16


# top registers

def test_revision():
    assert nfb.TOP_ID == 0x4E464203
    assert nfb.SLICE_ID == 0x5C02


def test_stall_seen_set_and_held():
    assert nfb.stall_seen([(0, 0), (1, 0), (0, 0), (0, 0)]) == [0, 1, 1, 1]


def test_stall_seen_cleared_by_write_one():
    assert nfb.stall_seen([(1, 0), (0, 1), (0, 0)]) == [1, 0, 0]


def test_stall_seen_stall_wins_over_clear():
    assert nfb.stall_seen([(0, 0), (1, 1), (0, 0)], flag=1) == [1, 1, 1]
    assert nfb.stall_seen([(1, 1)]) == [1]


# memory test

def fail_register(macro, row, element):
    return row | (element << 9) | (macro << 13)


def status_register(*macros):
    flags = sum(1 << m for m in macros)
    return nfb.MBIST_DONE | (nfb.MBIST_FAILED if flags else 0) | (flags << 8)


def test_mbist_accesses_and_cycles():
    accesses = list(nfb.mbist_accesses())
    assert len(accesses) == 11264 == 22 * 512
    per_element = [sum(1 for a in accesses if a[0] == e) for e in range(13)]
    assert per_element == [512, 1024, 1024, 1024, 1024, 512] * 2 + [1024]
    assert accesses[512 + 2 * 1024] == (3, 511, "read", 0)
    assert accesses[-2:] == [(12, 511, "masked write", 1), (12, 511, "masked read", 1)]
    for level in ("partition", "top"):
        assert nfb.mbist_run(level).cycles == 11268


def test_mbist_patterns():
    assert nfb.mbist_word(32, "checkerboard", 0, 0) == 0xAAAAAAAA
    assert nfb.mbist_word(32, "checkerboard", 1, 0) == 0x55555555
    assert nfb.mbist_word(64, "checkerboard", 4, 1) == 0x5555555555555555
    assert nfb.mbist_word(64, "solid", 7, 1) == (1 << 64) - 1
    bank, pilot, l1 = nfb.MBIST_LEVELS["partition"][0], *nfb.MBIST_LEVELS["top"][:2]
    assert [bank.cell_mask(r) for r in range(3)] == [0xFFFF, 0xFFFF0000, 0xFFFF]
    assert pilot.cell_mask(1) == 0xFFFFFFFF00000000
    assert [l1.cell_mask(r) >> 16 * (r % 4) for r in range(5)] == [0xFFFF] * 5
    assert l1.cell_mask(6) == 0xFFFF << 32


@pytest.mark.parametrize("level", ["partition", "top"])
def test_mbist_good_memories(level):
    result = nfb.mbist_run(level)
    assert (result.status, result.fail, result.first) == (0x0002, 0, None)
    assert result.compares == 11 * 512


@pytest.mark.parametrize("level, inject, first", [
    # an up and a down read element, at rows 0x0AA and 0x155
    ("partition", (2, 7, 0x0AA, 9), (2, 0x0AA, 9)),
    ("partition", (4, 31, 0x155, 4), (4, 0x155, 4)),
    ("top", (1, 40, 0x155, 4), (1, 0x155, 4)),
    ("top", (0, 63, 0x0AA, 9), (0, 0x0AA, 9)),
    ("top", (2, 0, 511, 12), (2, 511, 12)),
    ("partition", (0, 16, 0, 1), (0, 0, 1)),
])
def test_mbist_injection(level, inject, first):
    result = nfb.mbist_run(level, inject=inject)
    assert result.first == first
    assert result.status == status_register(first[0])
    assert result.fail == fail_register(*first)
    assert result.failing == 1


def test_mbist_injection_registers():
    # 0x0AA in element 9 of bank 2, bit 7: fail register 0x0AA | 9 << 9 | 2 << 13
    assert nfb.mbist_run("partition", inject=(2, 7, 0x0AA, 9)).fail == 0x52AA
    assert nfb.mbist_run("top", inject=(1, 40, 0x155, 4)).fail == 0x2955
    assert nfb.mbist_inject_registers(2, 7, 0x0AA, 9) == (0x12AA, 0x0207)


@pytest.mark.parametrize("level, inject", [
    ("partition", (1, 3, 0x0AA, 0)),
    ("partition", (1, 3, 0x0AA, 6)),
    ("partition", (1, 32, 0x0AA, 9)),
    ("partition", (5, 3, 0x0AA, 9)),
    ("top", (3, 3, 0x155, 4)),
    ("top", (0, 3, 0x155, 13)),
])
def test_mbist_injection_that_matches_nothing(level, inject):
    result = nfb.mbist_run(level, inject=inject)
    assert (result.status, result.fail) == (0x0002, 0)


def run_fault(level, macro, *faults, **options):
    return nfb.mbist_run(level, faults={macro: list(faults)}, **options)


def test_mbist_stuck_bits():
    # stuck at 1: element 1 reads 0 at the row first, going up
    result = run_fault("partition", 1, nfb.SramFault("stuck1", 0x0AA, 3))
    assert (result.first, result.status, result.fail) == ((1, 0x0AA, 1), 0x020A, 0x22AA)
    # stuck at 0: element 1 reads 0 and passes, element 2 reads 1
    result = run_fault("partition", 4, nfb.SramFault("stuck0", 5, 31))
    assert (result.first, result.status, result.fail) == ((4, 5, 2), 0x100A, 0x8405)
    result = run_fault("top", 2, nfb.SramFault("stuck1", 511, 63))
    assert result.first == (2, 511, 1)


def test_mbist_transition_faults():
    # cannot rise: element 1's write of 1 is lost, element 2 reads 0
    result = run_fault("top", 0, nfb.SramFault("rise", 0x155, 0))
    assert (result.first, result.status, result.fail) == ((0, 0x155, 2), 0x010A, 0x0555)
    # cannot fall: element 2's write of 0 is lost, and down element 3 reads 1 at the row
    result = run_fault("partition", 3, nfb.SramFault("fall", 0x100, 17))
    assert (result.first, result.status, result.fail) == ((3, 0x100, 3), 0x080A, 0x6700)
    # two such rows: element 3 runs down, so the higher row fails first
    result = run_fault("partition", 1, nfb.SramFault("fall", 0x0AA, 2), nfb.SramFault("fall", 0x155, 30))
    assert result.first == (1, 0x155, 3)


def test_mbist_transition_fault_from_the_fill():
    # words of 1 at the start: element 0's write of 0 is lost, element 1 reads 1
    result = run_fault("partition", 0, nfb.SramFault("fall", 9, 4), fill=0xFFFFFFFF)
    assert result.first == (0, 9, 1)


def test_mbist_aliased_rows():
    # 0x1F0 reaches row 0x010: element 1 writes 1 at 0x010 first and reads it back at 0x1F0
    result = run_fault("partition", 2, nfb.SramFault("alias", 0x1F0, target=0x010))
    assert (result.first, result.fail) == ((2, 0x1F0, 1), fail_register(2, 0x1F0, 1))
    # 0x003 reaches row 0x1FE: the write of 1 through 0x003 is read at 0x1FE
    result = run_fault("top", 1, nfb.SramFault("alias", 0x003, target=0x1FE))
    assert result.first == (1, 0x1FE, 1)


def test_mbist_mask_bits():
    # stuck at 0: no write reaches the bit, which stays 0 until element 2 reads 1 at row 0
    result = run_fault("partition", 0, nfb.SramFault("mask0", bit=9))
    assert (result.first, result.status) == ((0, 0, 2), 0x010A)
    result = run_fault("top", 0, nfb.SramFault("mask0", bit=33))
    assert result.first == (0, 0, 2)
    # stuck at 1: only element 12 leaves a cell unmasked, and bit 20 is outside row 0's cell
    result = run_fault("partition", 2, nfb.SramFault("mask1", bit=20))
    assert (result.first, result.fail) == ((2, 0, 12), 0x5800)
    # bit 5 lies in cell 0, which row 0 masks, so row 1 fails
    result = run_fault("partition", 2, nfb.SramFault("mask1", bit=5))
    assert result.first == (2, 1, 12)
    result = run_fault("top", 1, nfb.SramFault("mask1", bit=40))
    assert result.first == (1, 0, 12)
    result = run_fault("top", 0, nfb.SramFault("mask1", bit=5))
    assert result.first == (0, 1, 12)


def test_mbist_mask_bit_needs_the_rotation():
    # MT-3: with cell 1 masked in every row, A_BM[20] stuck at 1 passes
    fault = nfb.SramFault("mask1", bit=20)
    assert run_fault("partition", 4, fault, fixed_cell=1).status == 0x0002
    assert run_fault("partition", 4, fault).first == (4, 0, 12)
    # an L1 buffer's cell 2 is masked only at rows 2 mod 4
    fault = nfb.SramFault("mask1", bit=47)
    assert run_fault("top", 2, fault, fixed_cell=2).status == 0x0002
    assert run_fault("top", 2, fault).first == (2, 0, 12)


def test_mbist_lowest_macro_first():
    stuck = nfb.SramFault("stuck1", 0x0AA, 3)
    result = nfb.mbist_run("partition", faults={3: [stuck], 1: [stuck]})
    assert (result.first, result.status) == ((1, 0x0AA, 1), status_register(1, 3))
    # the earlier compare wins over the lower macro
    result = nfb.mbist_run("partition", faults={1: [nfb.SramFault("stuck0", 5, 0)], 3: [stuck]})
    assert (result.first, result.status) == ((3, 0x0AA, 1), status_register(1, 3))
