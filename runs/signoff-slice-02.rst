signoff-slice-02: the partition's sign-off with the testbench extended
=======================================================================

The partition was signed off again with ``signoff run
signoff/nfb_slice.toml --record``, on the layout rebuilt from commit
``79bc1fe`` (views identical to slice-07-openroad-options) and the testbench
of commit ``c601ca9``. Verdict lines: ``runs/excerpts/signoff-slice-02.txt``.

============  =========================  =========================
check         signoff-slice-01           signoff-slice-02
============  =========================  =========================
rtl           fail (9 registers)         pass, half-select
                                         registers listed as
                                         rebuilt
mutants       23 of 30, 17 of 20         24 of 30, 17 of 20
record        no row                     recorded (16 figures)
verdict       FAIL, 26 passed            OPEN, 27 passed
============  =========================  =========================

The testbench now writes every register and PLP field of every slice with a
pattern and its complement, checks every slice's counters against the model
with odd error counts, and rewrites pilot-map words while the scheduler
fetches them. That caught the PLP table's stuck bit and, at the top, six
more mutants, so the top's draw passes (27 of 30 and 17 of 20).

Six mutants of the partition's general draw survive, against four allowed:

=====  ==============================================================
draw   why no test at the ports sees it
=====  ==============================================================
8      bit 13 of the short-symbol counter needs 8,192 short symbols
12     a header cell's PLP bit, which the mapper never reads
16     the lost reset of the ``req_first`` port register, which the
       top holds at 0 through reset and the two synchronizer cycles
17     the SRAM's write-through read during a write, whose data no
       capture uses
18     dummies while the old block drains after an N change, which the
       specification does not exclude
20     a fetch count that is cleared again before its slot is used
=====  ==============================================================

Three attempts were made on the draw: the first bench, the register walk and
counter checks, and the pilot-map accesses in traffic. The miss stands in
``signoff/pending`` with this figure. Everything else passed: setup slack
+0.499 ns and hold +0.138 ns over both modes and all corners, 22.2 mW, 0.052%
static drop, DRC and LVS clean.
