signoff-06: a whole sign-off from a clean clone after the closure work
========================================================================

``make signoff THREADS=8`` was run in a clean clone of commit ``f8689c5``
with ``build/`` empty. It built both levels to GDS and their hand-off views,
ran the ``signoff`` command at each level, and then the project's own checks.
It took 18 minutes (``real 18m0.037s``) and passed 12 of 12. This is the
first whole run after the RTL change of verify-02, the top's core inset of
top-10 and the delay cells of top-09. Excerpts:
``runs/excerpts/make-signoff-06.txt``, ``runs/excerpts/signoff-slice-06.txt``
and ``runs/excerpts/signoff-top-06.txt``.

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

Figures
-------

=========================  ==================  ==================
figure                     nfb_slice           nfb_top
=========================  ==================  ==================
verdict                    SIGNOFF PASS, 30    SIGNOFF PASS, 31
setup slack (slow)         +0.499 ns           +0.958 ns
hold slack (fast)          +0.138 ns           +0.098 ns
synthesized cells          16,982              13,511
cell area                  351,331 um2         342,227 um2
die area (goal)            1,175,200 um2       8,771,920 um2
power on the workload      22.2 mW             109.6 mW
static drop                0.052%              0.113%
lines / branches covered   99.3% / 98.0%       99.6% / 98.6%
mutants, general draw      27 of 30            27 of 30
mutants, control draw      17 of 20            17 of 20
=========================  ==================  ==================

The partition's figures equal signoff-05's: its layout did not move, since
verify-02 changed only how two registers are declared. The top's setup slack
fell from +1.096 to +0.958 ns and its drop rose from 0.092% to 0.113%, with
the core inset of top-10 and the delay cells of top-09.

The release bars
----------------

The mutant check prints what binds at a release, the draw by the design's
own testbench alone. For the partition::

  note: all: set aside by rule, without proof, and redrawn: 17. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
  note: all: 86.7% by the design's own bench alone, which is what binds at a release
  note: control: 85.0% by the design's own bench alone, which is what binds at a release

release-bars-01 read 83.3% (25 of 30) on signoff-04's inputs. Survivor 17 of
that draw (the SRAM wrapper's read enable during writes) is now set aside by
sign-off's rule for a RAM's unused reads and redrawn, and the new mutant is
caught, so the general draw is 26 of 30 at a release, the bar. The survivors
are 12, 16 and 20, which release-bars-01 describes; survivor 8 is caught only
by the partition's own ``short_symbols`` run, which does not count at a
release. The top's draws are 27 of 30 and 17 of 20 with its one bench. No
``--release`` run was made on this commit.

Flat timing on sign-off's parasitics
-------------------------------------

The flat check read both levels' final netlists and sign-off's own SPEF of
each corner, the partition's with ``-path`` for each instance, with the
cells that sign-off reads. Every mode and corner met, and all 384 budget
comparisons passed, late and early, in every instance (402 items with the
slack and parasitics items): the fix of top-09
holds on sign-off's extraction as it did on the flow's.

======  ======  =========  ========
mode    corner  setup WNS  hold WNS
======  ======  =========  ========
func    slow    +0.817     +0.319
func    typ     +2.311     +0.172
func    fast    +2.957     +0.067
shift   slow    +1.049     +0.319
shift   typ     +3.840     +0.172
shift   fast    +5.325     +0.067
======  ======  =========  ========

Earliest arrival of each group after its instance's mean clock arrival,
over both modes, every corner and all four instances (ns)::

  bicm_in       0.564    0.300  u_slice0/bicm_cell[13] (func_fast)
  bicm_ready    0.190    0.000  u_slice3/bicm_ready (func_fast)
  req_in        0.525    0.300  u_slice3/req_first (func_fast)
  cell_out      0.141    0.000  u_slice3/cell_valid[0] (func_fast)
  cfg_in        0.471    0.300  u_slice3/cfg_sel (shift_fast)
  cfg_rdata     0.146    0.000  u_slice3/cfg_rdata[12] (func_fast)
  scan_in       0.400    0.300  u_slice3/scan_in[3] (func_fast)
  scan_out      0.184    0.000  u_slice3/scan_out[3] (func_fast)

Flat slack against each level's own sign-off:

- Inside the partitions, register to register, setup at slow in func mode
  is +0.817 and +0.818 ns in the four instances. The partition's own worst
  path of that kind is +0.818 ns, the same path (bank 2's ``A_DOUT[19]`` to
  ``u_banks.capture[83]``); within 1 ps. The partition's reported +0.499 ns
  is the scan output ``config_data[4]`` to ``scan_out[1]`` against its
  6.192 ns outside budget, as flat-01 found; in flat timing that path reaches
  the top's ``scan_out[1]`` port with the top's own budget.
- Hold inside the partitions at fast is +0.138 ns in every instance, equal
  to the partition's own +0.138 ns.
- The flat hold WNS of +0.067 ns at fast is the top's ``ifft_ready`` to
  ``u_out_queue.credit_return``, which the top's own sign-off has at
  +0.164 ns. The top's input delays count from the mean clock arrival at the
  registers (the constraints' reference pin). On the top alone that is the
  top's mean, 0.977 ns at fast in flat timing; on the flat netlist the mean
  is taken over the partitions' registers too, and the reference register
  has 0.831 ns, so every top input is read about 0.1 ns earlier. The flat
  figure is the stricter of the two and still met.

What was not run
----------------

- No ``--release`` run; the release bars above come from the notes of this
  run's mutant check.
- The antenna deck across the partitions' edges (antenna-01) was not run
  again on this layout.
