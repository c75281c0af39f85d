release-bars-01: the partition's mutant draw under the release bars
====================================================================

At a release, sign-off counts only the design's own testbench, so the
partition's extra bench (``nfb_slice_tb``) no longer helps its mutant draw.
Both levels were checked on the layouts and RTL of signoff-04 with the
top-level testbench of this record. The partition's general draw then stands
at 25 of 30 against the 26 needed, so a release of the partition fails on
mutants, and the top's level check fails with it.

A release cannot be run on a single check. ``signoff run
signoff/nfb_slice.toml --release --only mutants`` stops with ``SIGNOFF ERROR:
a release runs every check: drop --only``. The release figures below are
therefore taken from the note that every ``--only mutants`` run prints::

    PASS  mutants      2 of 2 items passed, 720 s
            note: all: 83.3% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

No whole run with ``--release`` was made.

Survivors
---------

Five mutants of the partition's general draw survive the top-level testbench.
Only the first changes a port that a test can read. For the other four, the
table gives what the RTL was read to show at the ports. Sign-off could not
prove within its time that they change no output, and this record ran no such
proof.

=====  ========================================  ====================================================
draw   place and change                          effect at the ports
=====  ========================================  ====================================================
8      ``nfb_slice_regs.sv:71``, bit 13 of       SHORT_SYMBOLS wraps from 8191 to 0 instead of
       ``count + 16'd1`` stuck at 0 in the       reaching 8192. Only the partition's own
       short-symbol counter                      ``short_symbols`` run reaches it (8,300 counts).
12     ``nfb_packetizer.sv:76``, bit 0 of        The PLP field of header cells changes, and the
       ``frame_plp`` stuck at 0 while header     mapper ignores it, since header cells take
       cells go out                              HEADER_SCALE.
16     ``nfb_slice.sv:75``, ``request_first``    The register keeps sampling ``req_first`` during
       never reset                               reset, and the scheduler holds that at 0 in reset.
17     ``nfb_sram_512x32.sv:18``, read enable    Bank 1's read data follows a write (write-through).
       also during writes                        Read data are used only in the cycle after a read.
20     ``nfb_lane_queue.sv:254``, fetch count    The dropped slot stays invalid, so no fetch reads
       of the dropped slot not cleared at        the count, and taking the next half clears it.
       ``req_first``
=====  ========================================  ====================================================

The control draw's three survivors (91, 102 and 107) leave 17 of 20, which
meets the bar with the top-level testbench alone.

New test
--------

The top-level testbench has a new test, ``short_symbols``, for survivor 8. It
enables slice 0 alone, on carriers 24 to 30, with N = 8 and n_s = 8 in every
phase. Each data symbol then requests seven of the eight cells, so the next
``req_first`` discards one and SHORT_SYMBOLS counts one (*Nitratine-FB
interface*, Requests to a partition and Meeting points). Frames are 4092 data
symbols long. The test reads SHORT_SYMBOLS in the middle of a data symbol
after every 1024 counts and at 8191, 8192 and 8193, and compares it with the
testbench's own count. It also checks that UNDERRUNS is 0 and ACTIVE_TI_CELLS
is 8, and checks every TI block of slice 0 cell by cell as the other runs do.

The test reaches bit 13 only after 8,193 data symbols of 1712 cycles each,
about 14 million cycles, so it is far beyond sign-off's limit of 40 seconds
for all runs together (the eleven listed runs take about 30 seconds). It is
therefore not in the runs of ``designs/nfb_top.json`` or
``designs/nfb_slice.json`` (the sign-off configurations do not list the bench
runs), and neither sign-off nor CI runs it. You can run it by hand, with the
bench that sign-off builds::

    build/signoff/nfb_top/bench/obj/bench +test=short_symbols +period_ns=7.692

Survivor 8 was switched on in the bench that the partition's mutant check
builds (``+signoff_mutant=8``), and the run failed at the first count that
needs bit 13.

=========================  ==========================================
short_symbols              result
=========================  ==========================================
RTL                        BENCH PASS, 8193 data symbols, 2048 TI blocks
                           of slice 0 checked, 14.06 million cycles,
                           443 s on one core
RTL with survivor 8        BENCH FAIL at cycle 14055607, the 8192nd
                           count: ``register SHORT_SYMBOLS (0x10c) reads
                           0x00000000, expected 0x00002000``
=========================  ==========================================

Draws before and after
----------------------

The listed runs did not change, so the draws did not move.

=================================  ===========  ===========
draw                               before       after
=================================  ===========  ===========
nfb_slice, general, all benches    26 of 30     26 of 30
nfb_slice, general, release        25 of 30     25 of 30
nfb_slice, control, release        17 of 20     17 of 20
nfb_top, general, release          27 of 30     27 of 30
nfb_top, control, release          17 of 20     17 of 20
=================================  ===========  ===========

The partition's figures come from ``--only mutants`` (before) and ``--only
bench,coverage,mutants`` (after). The top's come from its sign-off run of
signoff-04's inputs (before) and ``--only bench,coverage,mutants`` (after).
The top has no extra bench, so all its runs count at a release.

CI's bench checks (``bash scripts/run_checks.sh bench_nfb_slice
bench_nfb_top``) passed 2 of 2. They take the runs from the same design
files, so ``short_symbols`` is not among them.

``make signoff RELEASE=1`` now passes ``--release`` to both sign-off runs.
This was checked with ``make -n`` only.

What failed or went unchecked
-----------------------------

- The partition's release bar on mutants still fails (25 of 30, 26 needed),
  and so does the top's level check at a release. A test that sign-off can
  run in its time cannot reach survivor 8 from the top. For survivors 12, 16,
  17 and 20 the table above gives only what was read from the RTL, and no run
  or proof showed that they change no output.
- No whole ``--release`` run was made at either level.
- ``short_symbols`` runs outside sign-off and CI, by hand only.
