release-1.6.1: the derivative's partition budgets met in all four instances
============================================================================

Release 1.6.1 is commit ``5e4d3bf``. From a clean clone of it, with
``build/`` empty, ``make signoff RELEASE=1 THREADS=8`` built the partition,
``nfb_top`` and ``nfb_top_nw`` to their hand-off views and signed them off in
62 minutes (``runs/excerpts/release-1.6.1-make.txt``). Sign-off passed
each level with ``--release`` at 6.667 ns (``nfb_slice`` 30 checks,
``nfb_top`` and ``nfb_top_nw`` 31 each, record included) and again with
each level's 130 MHz configuration. The project's own checks passed
all 23. ``signoff/pending`` lists one item found after the run, the
derivative's starting utilization (below). The partition's base-layer
digest from that build is release 1.5's, ``09e3e00e…``, and its LEF and
Liberty are 1.6's. The testbench is the locked copy and ``signoff lock``
passes.

The changes are in nw-04 (the arm's scan legs), nw-05 (budget views and
flat hold) and nw-06 (partition skids, not done). The RTL, constraints and
locked limits are 1.6's. The 130 MHz figures come from each level's
``signoff/LEVEL_130.toml`` run in the same release run, the tops counting
the partition from ``build/signoff/nfb_slice_130``. Flat figures come from
``make flat-timing`` on the sign-off runs at 6.667 ns.

Comparison
----------

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - ``nfb_top`` 1.6
     - ``nfb_top`` 1.6.1
     - ``nfb_top_nw`` 1.6
     - ``nfb_top_nw`` 1.6.1
   * - setup / hold, level, 150 MHz (ns)
     - +0.742 / +0.076
     - +0.640 / +0.053
     - +0.441 / +0.067
     - +0.605 / +0.093
   * - setup / hold, flat, 150 MHz (ns)
     - +0.563 / +0.067
     - +0.563 / +0.053
     - +0.563 / +0.045
     - +0.563 / +0.057
   * - flat hold path, func at fast
     - ``ifft_ready`` into ``u_out_queue.credit_return``
     - ``u_preamble.queue_write[5]`` into ``u_regs.cfg_captured[3]``
     - ``bicm_cell[36]`` into ``g_stream[2].u_edge_skid.spare_cell[4]``
     - ``bicm_cell[23]`` into ``g_stream[1].u_edge_skid.out_cell[7]``
   * - budget comparisons, flat
     - 402 of 402
     - 402 of 402
     - 400 of 402
     - 402 of 402
   * - worst late margin by group: BICM, requests and cells, configuration,
       scan (ns)
     - +0.616, +0.736, +0.693, +0.582
     - +0.626, +0.747, +0.481, +0.591
     - +0.622, +0.744, +0.498, -0.062
     - +0.614, +0.733, +0.560, +0.581
   * - worst early margin by group, same order (ns)
     - +0.135, +0.099, +0.122, +0.088
     - +0.141, +0.103, +0.127, +0.070
     - +0.186, +0.101, +0.123, +0.056
     - +0.148, +0.100, +0.124, +0.007
   * - latest arm ``scan_in``, flat (ns)
     - --
     - --
     - 5.229 (``u_slice0``), 5.186 (``u_slice3``)
     - 4.489 (``u_slice0``), 4.223 (``u_slice3``)
   * - hold cells
     - 95
     - 91
     - 207
     - 184
   * - wire length
     - 1.65 m
     - 1.67 m
     - 2.16 m
     - 2.11 m
   * - scan chains (flops)
     - 16 partition chains of 804 or 805, 4 of 759 or 760, 1 of 81
     - the same
     - the same
     - the same
   * - clock latency / skew at slow
     - 3.334 / 0.133 ns
     - 3.164 / 0.156 ns
     - 3.270 / 0.141 ns
     - 3.371 / 0.144 ns
   * - drop VDD / VSS
     - 0.076% / 0.086%
     - 0.067% / 0.070%
     - 0.066% / 0.067%
     - 0.093% / 0.093%
   * - power and energy, 150 MHz
     - 44.094 mW, 503.3 nJ
     - 44.491 mW, 507.8 nJ
     - 44.172 mW, 504.2 nJ
     - 44.071 mW, 503.0 nJ
   * - setup / hold, level, 130 MHz (ns)
     - +1.764 / +0.076
     - +1.665 / +0.053
     - +1.056 / +0.067
     - +1.630 / +0.093
   * - chip power and energy, 130 MHz
     - 39.839 mW, 524.6 nJ (two prints added)
     - 40.186 mW, 529.2 nJ (one print)
     - 39.941 mW, 526.0 nJ (two prints added)
     - 39.849 mW, 524.8 nJ (one print)
   * - spares
     - 47 groups, 2.20%
     - 48 groups, 2.24%
     - 49 groups, 2.17%
     - 49 groups, 2.15%
   * - ``clk`` pin, stricter antenna deck
     - 9.3 fF, 0 violations
     - 9.5 fF, 0 violations
     - 11.3 fF, 0 violations
     - 10.3 fF, 0 violations

The chains are stitched as in 1.6, by the top's flops' places, and the
chain lengths are unchanged; all 21 shift through the final netlists of
both tops. Wire lengths are sign-off's, with the partitions'.

The per-group margins are the worst over the four instances, both modes
and the three corners; ``doc/acceptance.rst`` gives them per instance, with
the reset's. The 1.6 columns come from that release's budget tables with
``scripts/budget_margins.py --without-reset``. The derivative's early scan
margin of +0.007 ns is ``u_slice2/scan_in[2]`` at fast, 0.307 ns after the
mean, which the early-input passes hold above 0.3 ns.

Paths that set the figures
--------------------------

========================== ================================================ ================================================
figure                     ``nfb_top``                                      ``nfb_top_nw``
========================== ================================================ ================================================
setup, level, both grades  ``u_scheduler.credits[0]`` into the pilot map    ``u_preamble.fetch_stage[0]`` into the
                           SRAM's ``A_WEN``                                 preamble SRAM ``g_buffer[1]``'s ``A_MEN``
hold, level, both grades   ``u_preamble.queue_write[5]`` into               ``bicm_cell[23]`` into
                           ``u_regs.cfg_captured[3]`` (scan data pin)       ``g_stream[1].u_edge_skid.out_cell[7]``
setup, flat                ``u_slice3`` bank 2 read into                    ``u_slice2`` bank 2 read into
                           ``u_slice_mem.u_banks.capture[91]``              ``u_slice_mem.u_banks.capture[91]``
hold, flat                 as at the level                                  as at the level
========================== ================================================ ================================================

The partition's figures at both grades (+0.470 / +0.111 ns) are those of
1.5: its input budget at its pins sets the setup, and its 130 MHz run passed
whole with 7.489 mW and 98.6 nJ.

Base-layer digests of the hand-off: ``nfb_slice``
``09e3e00e7896284d390929715ac2ae8ad83c4bb115669c3182b681431e872a20``,
``nfb_top`` ``55c789bcde191202a7fad87c661e04625cb6d2b48e70e01118b7a838c91f20c2``,
``nfb_top_nw`` ``d3eb3d2291839472027d4f1d65b48214a2308d683d5b8daa2a5a7b461b80db32``.
Both tops' final GDS equal, byte for byte, those of the builds on which the
stricter antenna deck ran.

What the release does not cover
-------------------------------

- The derivative's starting utilization misses its window: 61.46% of the
  strip's free area at placement, against 61.5 to 62.5%. The release run
  checks the floorplan at the finished stage, where utilization is only a
  note, and passed; the CI trial after it checks at placement and failed
  there. Taking the stray buffers off the crossing nets (nw-04) took
  1,892 um2 of cells out (1.6: 61.82%), and one row less of strip would
  give 62.65%, so no strip height on the row grid meets the window with
  this logic. The item is listed in ``signoff/pending``, which the floorplan
  check reads.

- The second BICM skid before each partition is not placed (nw-06).
- The shortest period was not measured again.
- The SRAM energy by counted accesses (``make sram-energy``) was not run
  again; the SRAMs' accesses are 1.5's workload's, unchanged.
- The stricter antenna deck is not part of ``make signoff``; it ran by hand
  (``make antenna-edges``) on both tops' GDS of the builds before the
  release, which the release rebuilt byte for byte: 0 violations on each.
- Flat timing at 130 MHz was not run; the 130 MHz figures are each level's
  own sign-off.
