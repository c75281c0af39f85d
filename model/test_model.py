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
    assert nfb.TOP_ID == 0x4E464202


def test_stall_seen_set_and_held():
    assert nfb.stall_seen([(0, 0), (1, 0), (0, 0), (0, 0)]) == [0, 1, 1, 1]


def test_stall_seen_cleared_by_write_one():
    assert nfb.stall_seen([(1, 0), (0, 1), (0, 0)]) == [1, 0, 0]


def test_stall_seen_stall_wins_over_clear():
    assert nfb.stall_seen([(0, 0), (1, 1), (0, 0)], flag=1) == [1, 1, 1]
    assert nfb.stall_seen([(1, 1)]) == [1]
