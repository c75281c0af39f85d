release-1.0: both levels signed off with the release bars
==========================================================

``make signoff RELEASE=1 THREADS=8`` was run in a clean clone of commit
``8bfaf72`` with ``build/`` empty. It synthesized and laid
out the partition and then the top to GDS, ECO stages included, wrote both
levels' hand-off views, ran ``signoff run ... --release`` on the partition
and then on the top, and then the project's own checks. It took 17 minutes
(``real 17m16.184s``) on 8 threads. Excerpts:
``runs/excerpts/release-1.0-make.txt``, ``runs/excerpts/release-1.0-slice.txt``
and ``runs/excerpts/release-1.0-top.txt``.

::

  PASS signoff_nfb_slice: SIGNOFF PASS nfb_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS signoff_nfb_top: SIGNOFF PASS nfb_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS flat_timing: flat: report in build/flat/flat_timing.rpt, budget table in build/flat/flat_budgets.txt
  PASS scan_nfb_slice: 4 passed, 0 failed
  PASS scan_nfb_top: 21 passed, 0 failed
  PASS xcheck: 25 passed, 0 failed
  PASS floorplan_nfb_slice: 21 passed, 0 failed
  PASS floorplan_nfb_top: check_outline: 1 passed, 0 failed
  PASS handoff_nfb_slice: 9 passed, 0 failed
  PASS handoff_nfb_top: 9 passed, 0 failed
  PASS equivalence_nfb_slice: 1 passed, 0 failed
  PASS equivalence_nfb_top: 1 passed, 0 failed
  12 passed, 0 failed

Both ``report.json`` files give ``"release": true`` and ``"verdict":
"PASS"``, with nothing left unrun. signoff/pending is empty.

The project's checks in this run: scan shift through all 21 chains (4 in the
partition's own netlist, 21 at the top's pins), the four-state check after
reset (25 items), flat timing on sign-off's parasitics (384 budget
comparisons and 18 slack items, 402 in all), both floorplan checks (21 items for the
partition; 10 items and the GDS outline for the top), the hand-off view
checks (9 a level), and equivalence of both final netlists with the RTL.

Figures
-------

=============================  ==================  ==================
figure                         nfb_slice           nfb_top
=============================  ==================  ==================
verdict with ``--release``     SIGNOFF PASS, 30    SIGNOFF PASS, 31
setup slack, slow              +0.499 ns           +0.973 ns
hold slack, fast               +0.138 ns           +0.099 ns
shift-mode setup, slow         +5.372 ns           +1.353 ns
synthesized cells              16,982              13,511
placed cells                   19,588              18,544
cell area                      351,331 um2         343,343 um2
die area (goal)                1,175,200 um2       8,771,920 um2
power on the workload          22.2 mW             110.0 mW
static drop, VDD / VSS         0.05% / 0.05%       0.10% / 0.32%
lines / branches covered       99.3% / 98.0%       99.6% / 98.6%
mutants, general, release      26 of 30            27 of 30
mutants, control, release      17 of 20            17 of 20
=============================  ==================  ==================

At a release only the design's own testbench counts. The partition's
general draw stands at the bar, 26 of 30: survivor 8 (bit 13 of the
short-symbol counter, caught only by the partition's own ``short_symbols``
run, release-bars-01) and survivors 12, 16 and 20, which no run caught and
sign-off's proof did not decide. Why no run of the top-level testbench can
catch them is derived from the RTL in *Nitratine-FB design review*, after the
table of runs. Mutant 17 of release-bars-01 is now set aside by sign-off's rule for
a RAM's unused reads and redrawn, as signoff-06 found.

Flat timing across both levels
------------------------------

From both levels' final netlists and sign-off's SPEF of each corner, the
partition's in all four instances. The tables are in
``doc/acceptance/flat_timing.txt``, copied from this run.

======  ======  =========  ========
mode    corner  setup WNS  hold WNS
======  ======  =========  ========
func    slow    +0.722     +0.323
func    typ     +2.114     +0.163
func    fast    +2.870     +0.061
shift   slow    +1.351     +0.323
shift   typ     +3.913     +0.163
shift   fast    +5.368     +0.061
======  ======  =========  ========

All 384 budget comparisons passed (402 items with the slack items). Earliest arrival of each group over
modes, corners and instances against its early limit (ns)::

  bicm_in       0.470    0.300  u_slice0/bicm_cell[13] (func_fast)
  bicm_ready    0.191    0.000  u_slice3/bicm_ready (func_fast)
  req_in        0.426    0.300  u_slice3/req_first (func_fast)
  cell_out      0.142    0.000  u_slice3/cell_valid[0] (func_fast)
  cfg_in        0.458    0.300  u_slice3/cfg_sel (func_fast)
  cfg_rdata     0.147    0.000  u_slice3/cfg_rdata[12] (func_fast)
  scan_in       0.418    0.300  u_slice3/scan_in[3] (func_fast)
  scan_out      0.185    0.000  u_slice3/scan_out[3] (func_fast)

Inside the partitions, register to register, setup is +0.819 to +0.820 ns at
slow in func mode against the partition's own +0.818 ns on the same path,
and hold at fast +0.138 ns against its own +0.138 ns. The flat worst setup
is the top's ``bicm_l1_ready`` output and the flat worst hold the top's
``ifft_ready`` input; both read lower than in the top's own sign-off because
flat timing counts the top's port budgets from the mean clock arrival over
every register, partitions included (signoff-06, top-11-port-buffers).

Repeatability
-------------

The flat budget table of this run equals that of signoff-07 (a clean clone of
``acbae88``, which differs from ``8bfaf72`` only in run records) line for
line, and both levels' sign-off figures are the same, at the same thread
count.

What was not run
----------------

- The kit's extra DRC rules: sign-off leaves them out of a release of over
  10,000 cells and says so in a note; density was not checked.
- The stricter antenna deck across the partitions' edges is not part of
  ``make signoff``; it was run on this layout afterwards, by hand, with no
  violation (antenna-02-release).
- The partition's ``short_symbols`` run (14 million cycles) is not in any
  sign-off or CI run.
