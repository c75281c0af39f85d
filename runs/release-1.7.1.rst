release-1.7.1: the memory-test release with its CI proof mended
===============================================================

Release 1.7.1 is commit ``461f705``. It holds the same RTL, constraints,
flow and sign-off configurations as release 1.7 (``8d6e35f``); what changed
is the preamble builder's proof against release 1.4, which CI ran on 1.7 and
which failed there because the comparison no longer elaborated
(runs/release-1.7, runs/verify-05).

Changes from 1.7
----------------

- ``tests/equiv/preamble_port_count.ys``: 1.7's preamble builder with the
  memory test idle and scan off against 1.4's, each with its own SRAM
  wrappers and a port-select model of the macro
  (``tests/equiv/sram_512x64_port_select.sv``) whose array both share; the
  1.4 box of the wrapper is gone.
- ``make preamble-equivalence-fault`` and the CI check
  ``preamble_equivalence_fault``: the same proof with the functional port
  held (``bist_hold`` at 1), which must fail.
- ``signoff/pending``: the row ``preamble_equivalence``, added after 1.7 to
  list the miss, is removed again; the file holds no row, as at 1.7.

``git diff 8d6e35f 461f705`` touches no file under ``rtl/``,
``constraints/``, ``flow/``, ``designs/``, ``tb/`` or ``signoff/``.

Sign-off from a clean clone
---------------------------

``make signoff RELEASE=1 THREADS=8`` in a clean clone of ``461f705`` with
``build/`` empty took 82 minutes (runs/excerpts/release-1.7.1-make.txt):

- SIGNOFF PASS with ``--release`` at 6.667 ns: ``nfb_slice`` 30 checks,
  ``nfb_top`` and ``nfb_top_nw`` 31 each.
- SIGNOFF PASS with each level's 130 MHz configuration.
- The memory-test runs (lock, power, grid, static drop) pass at every level.
- All 34 of the project's own checks pass.

Each level's ``report.json`` was compared, field by field, with release
1.7's from its own clean-clone run. Apart from paths and the bench's wall
time, every field is equal: slack, hold, power, energy, drop, coverage,
mutants, DRC and the rest. The base-layer digests of the partition and both
tops are equal too. So every figure of runs/release-1.7, the README's
results table and ``doc/acceptance.rst`` holds for 1.7.1 unchanged.

CI
--

``env HOME=<empty> CI=true bash .ci/run`` in a clean clone of ``461f705``
passed 53 of 53 checks in 22.5 minutes, ``preamble_equivalence`` and
``preamble_equivalence_fault`` among them. Two background proof runs shared
the machine for part of it, so the time is above 1.7's 19 minutes. The
same in a clean clone of ``bc53864``, whose later commits add only records,
the enable proofs' harness and this record's first form: 53 of 53 in 20
minutes.

After the release
-----------------

The commits after ``461f705`` change only the enable proofs' harness
(``tests/enable``, ``scripts/lower_rtl.tcl``, ``tools/``) and the records;
``make signoff`` reads none of them. Release 1.3's enable proofs then ran
on 1.7's RTL with the memory test idle: 15 of 15 units, and the partition's
7 units and 3 reader steps; its shell and own-logic steps are not held
(runs/verify-05).
