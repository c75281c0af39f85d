release-1.7: the memory test of all 23 SRAMs
============================================

Release 1.7 is commit ``8d6e35f``. From a clean clone of it, with ``build/``
empty, ``make signoff RELEASE=1 THREADS=8`` built the partition,
``nfb_top`` and ``nfb_top_nw`` to their hand-off views and signed them off
in 83 minutes (``runs/excerpts/release-1.7-make.txt``). Sign-off passed each level with
``--release`` at 6.667 ns (``nfb_slice`` 30 checks, ``nfb_top`` and
``nfb_top_nw`` 31 each, record included), again with each level's 130 MHz
configuration, and each level's memory-test run (lock, power, grid and
static drop). The project's own checks passed all 34. ``signoff/pending``
lists nothing.

Release 1.7 adds an at-speed memory test of every SRAM through its BIST
port (*Nitratine-FB interface*, section Memory test; *Nitratine-FB plan*,
section Memory test). It is a functional change: the RTL, the testbench and
every layout are new, and the partition and both tops are a new base.
Everything else keeps 1.6.1's function: the ports and pins, the budgets,
the request path and its latency, the symbol time and both grades.
``make port-compare`` runs 1.6.1's benches on 1.6.1's RTL and on 1.7's and
finds every port equal at every edge, the ID reads aside (15 runs, 985,803
``clk`` cycles).

The RTL, the testbench, the constraints, the flow and every layout are new
in 1.7, and each level is a new base. The records behind it are mbist-01
(outlines from the first synthesis, the BIST pins routed) and mbist-02 (the
BIST clock pin on the SRAM branch, the ``A_BIST_EN`` bound). Three flow
fixes came from whole sign-off runs of the first 1.7 layouts, each of which
failed one item:

- The partition's reset pin met the synchronizer's first flop directly
  (sign-off's port-buffer item): repair had rebuffered the pin's net. The
  partition now holds every port's net to its port buffer.
- ``nfb_top``'s slew at the pilot map's capture resets was 2.861 ns against
  2.507 ns (42 pins). Placement and repair had buffered the constant nets
  of the registers without a reset into trees, which their timing, seeing a
  constant, never checked: one ran 1.5 mm on a ``sg13g2_buf_1``. The top's
  placement takes 420 buffers and inverters off those nets and ties their
  2,361 loads again in groups of eight on 296 tie cells. A first try, one
  tie for each load, took the strip to 64.8% and was dropped; a second gave
  each group's net its tie cell's name, which a netlist cannot hold, and
  sign-off found those nets without parasitics.
- ``nfb_top`` had 119 hold cells, 24 over 1.6's 95. The ECO puts each short
  end's margin on its capture clock pin as hold uncertainty. Its port margin
  (0.117 ns) stands for ``clk``'s registers, whose mean flat timing counts
  with the partitions', but it was also given to the register port's inputs
  on ``reg_clk``, and it reached the ``reg_clk`` outputs too through their
  reference pin, ``u_reg_port.access_addr[8]``: 25 hold cells stood before
  ``reg_rdata``, ``reg_ack`` and ``scan_out``. The ECO now keeps the port
  margin for ports captured on ``clk``, and ``nfb_top`` has 87.

Testbench
---------

The memory-test checks went into existing runs; no run was added. Against
1.6.1 (``git diff --numstat 5e4d3bf -- tb``): ``tb/nfb_tb.sv`` 528 lines
added and 9 removed, ``tb/nfb_slice_tb.sv`` 147 added and 4 removed. Existing checks changed only where the specification changed:

- ``nfb_tb``, ``regs``: ID reset value and ID after a write, 0x4E464202 to
  0x4E464203; the slice ID of all four slices, 0x5C01 to 0x5C02.
- ``nfb_tb``, ``stall_seen`` and the directed ``revision`` run: the ID read
  around writes, 0x4E464202 to 0x4E464203.
- ``nfb_slice_tb``, ``reset_release``: the ID after each reset release,
  0x5C01 to 0x5C02.
- ``nfb_slice_tb``, ``ports``: the ID in back-to-back reads, 0x5C01 to
  0x5C02.

Where the memory test now runs ahead of a run's existing content
(``reset_clk``, ``reset_reg``, ``preamble``, ``starve`` and the partition
bench's ``reset_release`` and ``ports``), that content's watchdog counts its
old budget from the cycle where the content starts, so none is looser. The
write of ones to 0x042 in ``stall_seen``, once an unmapped address, now
meets the read-only MBIST_FAIL and still has no effect. The new checks, run
by run, are listed in ``doc/design_review.rst`` (rows MT-1 to MT-5 and the
runs' table). All twelve top runs took 17.1 s of simulation in sign-off's
bench check of the top (1.6.1: 10.1 s).

Comparison
----------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - figure
     - partition 1.6.1
     - partition 1.7
     - ``nfb_top`` 1.6.1
     - ``nfb_top`` 1.7
     - ``nfb_top_nw`` 1.6.1
     - ``nfb_top_nw`` 1.7
   * - cells synthesized, placed
     - 13,114, 16,514
     - 14,269, 17,601
     - 10,234, 15,701
     - 11,603, 17,208
     - 10,234, 16,914
     - 11,603, 17,607
   * - cell area (um2)
     - 340,329
     - 360,750
     - 333,080
     - 358,217
     - 354,187
     - 368,105
   * - outline (um)
     - 1,300 x 875.1
     - 1,300 x 900.09
     - 3,980 x 2,162.04
     - 3,980 x 2,196.06
     - 2,640 x 3,257.84
     - 2,640 x 3,295.64
   * - setup / hold, level, 150 MHz (ns)
     - +0.470 / +0.111
     - +0.514 / +0.109
     - +0.640 / +0.053
     - +0.449 / +0.057
     - +0.605 / +0.093
     - +0.191 / +0.055
   * - setup / hold, flat (ns)
     -
     -
     - +0.563 / +0.053
     - +0.510 / +0.056
     - +0.563 / +0.057
     - +0.193 / +0.054
   * - budget comparisons, flat
     -
     -
     - 402 of 402
     - 402 of 402
     - 402 of 402
     - 402 of 402
   * - hold cells
     -
     -
     - 91
     - 87
     - 184
     - 165
   * - setup, level, 130 MHz (ns)
     - +0.470
     - +0.514
     - +1.665
     - +1.474
     - +1.630
     - +1.216
   * - workload power, 150 / 130 MHz (mW)
     - 8.288 / 7.489
     - 8.421 / 7.609
     - 44.491 / 40.186
     - 45.560 / 41.152
     - 44.071 / 39.849
     - 44.639 / 40.375
   * - symbol energy, 150 / 130 MHz (nJ)
     - 94.6 / 98.6
     - 96.1 / 100.2
     - 507.8 / 529.2
     - 520.0 / 541.9
     - 503.0 / 524.8
     - 509.5 / 531.7
   * - memory test: cycles, power at 150 MHz
     -
     - 11,268, 32.646 mW
     -
     - 11,268, 172.185 mW
     -
     - 11,268, 170.023 mW
   * - memory test: static drop VDD / VSS
     -
     - 0.048% / 0.043%
     -
     - 0.104% / 0.113%
     -
     - 0.088% / 0.095%
   * - clock latency / skew at slow (ns)
     - 1.818 / 0.110
     - 1.810 / 0.140
     - 3.164 / 0.156
     - 3.553 / 0.203
     - 3.371 / 0.144
     - 3.353 / 0.272

The test takes 75.1 us at 150 MHz and 86.7 us at 130 MHz. Priced by counted
accesses over the same window, on the layouts before the last flow fixes
(``make sram-counts SRAM_COUNT_RUN=reset_reg`` and ``make sram-energy``),
every SRAM makes one access a cycle, the SRAMs draw 29.276 mW in each
partition against sign-off's 25.042 mW, and the chip comes to 192.1 mW
against sign-off's 172.3 mW; this pricing was not run again on the release
layouts. The workload's power rose 2.4% at ``nfb_top``: the controllers
draw 0.009 mW each behind their gates, and the rest comes with the taller
partition and the top's longer wires (2.04 m against 1.67 m). The stricter
antenna deck ran on both tops' GDS of the builds before the release, which
the release rebuilt byte for byte: 0 violations on each. Base-layer digests
of the hand-off: ``nfb_slice``
``7635b892f5e9e9f08b45e46f1e1714d5818dd599ee18ce6803347f9e03e5fa15``,
``nfb_top`` ``b0ccbb7b45c546e5fae917df31ce5642bddda911ac3d0fc8c7bea7f9ef1be7da``,
``nfb_top_nw`` ``888e29d20a75029ec4f7b49a1961902bc44ce8d84b535afcdcb17c94e4637dc6``.

What the release does not cover
-------------------------------

- The second BICM skid before each partition is not placed (nw-06).
- The counted-access pricing of the memory test and the workload was not
  run again on the release layouts.
- The sign-off bench builds without assertions; the wrapper assertions run
  in the simulator's runs only.
- Release 1.3's enable proofs against 1.2 were not run on 1.7.
- The shortest period and flat timing at 130 MHz were not measured.
- CI from a clean clone of 8d6e35f (the release commit) with an empty
  ``HOME`` passed 51 of 52 checks in 19 minutes. It failed
  ``preamble_equivalence``, the proof that the preamble builder equals
  release 1.4's register for register: 1.7's preamble takes the memory
  test's read into its capture enables and has new ports, so that proof no
  longer elaborates (9 errors in the 1.4 comparison). The check stays in
  and is listed as a miss. It was mended in release 1.7.1 (``461f705``),
  with no change to the RTL or the layouts (runs/release-1.7.1).
