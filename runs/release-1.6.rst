release-1.6: the second product, nfb_top_nw, beside nfb_top
=============================================================

Release 1.6 is commit ``d5e6c4d``. From a clean clone of it, with ``build/``
empty, ``make signoff RELEASE=1 THREADS=8`` built the partition, ``nfb_top``
and ``nfb_top_nw`` to their hand-off views in 39 minutes
(``runs/excerpts/release-1.6-make.txt``). Sign-off passed each level with
``--release`` at 6.667 ns: ``nfb_slice`` 30 checks, ``nfb_top`` and
``nfb_top_nw`` 31 each, record included. The project's own checks passed 23
of 24. ``flat_timing_nfb_top_nw`` failed on two of 402 budgets, which are
listed in ``signoff/pending`` (nw-03). The partition's base-layer digest from
that build is release 1.5's,
``09e3e00e7896284d390929715ac2ae8ad83c4bb115669c3182b681431e872a20``. The
testbench is the locked copy and ``signoff lock`` passes.

The 130 MHz figures come from sign-off's ``--only slack,clocks,electrical,power``
runs with ``-D grade=130 -D period=7.692`` and an ``--out`` of their own,
the tops with ``-D partition_run=build/signoff130/nfb_slice``. The 6.11 ns
figures come from ``--only slack`` runs with ``-D grade=164``. Flat figures
and slack by class come from ``make flat-timing`` and ``make slack-classes``
on the sign-off runs of the same layouts.

Comparison
----------

The 1.5 column is release 1.5's ``nfb_top`` (``ccd2b64``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - ``nfb_top`` 1.5
     - ``nfb_top`` 1.6
     - ``nfb_top_nw`` 1.6
   * - outline, box
     - 3,980 x 2,162.04 um
     - 3,980 x 2,162.04 um
     - 2,640 x 3,257.84 um
   * - L, strip utilization at placement
     - 6.071 mm2, 62.3%
     - 6.071 mm2, 62.1%
     - 6.066 mm2, 61.8%
   * - longest interface wire (arm partition, BICM chain)
     - not measured
     - not measured
     - ``cfg_in`` of ``u_slice3``, 6.6 mm with its shared tree; ``scan_in``, 5.8 to 5.9 mm
   * - setup / hold, level, 150 MHz (ns)
     - +0.585 / +0.089
     - +0.742 / +0.076
     - +0.441 / +0.067
   * - setup / hold, flat, 150 MHz (ns)
     - +0.564 / +0.074
     - +0.563 / +0.067
     - +0.563 / +0.045
   * - setup, level and flat, 130 MHz (ns)
     - +1.539, +1.589
     - +1.764, +1.588
     - +1.056, +1.210
   * - flat hold path, func mode at fast
     - not named
     - input port ``ifft_ready`` into ``u_out_queue.credit_return``
     - input port ``bicm_cell[36]`` into ``g_stream[2].u_edge_skid.spare_cell[4]``
   * - setup at 6.11 ns, level and flat (ns)
     - not timed
     - +0.185, +0.006
     - +0.051 on its own paths, with the same 0.067 ns miss of the partition view's minimum period, +0.006
   * - worst classes at 150 MHz, setup (ns)
     - SRAM inputs +0.585
     - BICM inputs +0.742, scheduler +0.825, SRAM inputs +0.885, SRAM reads +0.989
     - partition and scan inputs +0.441, SRAM inputs +0.608, SRAM reads +0.841
   * - budget comparisons, flat
     - 402 of 402
     - 402 of 402
     - 400 of 402
   * - standard cells, hold cells
     - 16,304, 600
     - 15,688, 95
     - 16,698, 207
   * - waypoints of nets across partitions
     - none
     - none
     - 488
   * - wire length
     - 1.66 m
     - 1.65 m
     - 2.16 m
   * - clock latency / skew at slow, SRAM lead
     - 3.040 / 0.155 ns, 2.375 ns
     - 3.334 / 0.133 ns, 1.93 ns
     - 3.270 / 0.141 ns, 1.93 ns
   * - drop VDD / VSS
     - 0.076% / 0.072%
     - 0.076% / 0.086%
     - 0.066% / 0.067%
   * - power and energy, 150 MHz
     - 43.910 mW, 501.2 nJ
     - 44.094 mW, 503.3 nJ
     - 44.172 mW, 504.2 nJ
   * - power and energy, 130 MHz (top's print plus four partitions')
     - 39.680 mW, 522.5 nJ
     - 39.839 mW, 524.6 nJ
     - 39.941 mW, 526.0 nJ
   * - spares, farthest logic
     - 49 groups, 2.26%, 140.2 um
     - 47 groups, 2.20%
     - 49 groups, 2.17%
   * - mutants, ``clk`` pin
     - 27/30 and 18/20, 9.5 fF
     - 27/30 and 18/20, 9.3 fF
     - 27/30 and 18/20, 11.3 fF

The flat hold paths were named after the release, from ``make flat-timing``
on rebuilds of the 1.6 layouts with the flow's parasitics (nw-05), since
this run's full flat reports were not kept. The rebuild of ``nfb_top`` has
this run's base-layer digest.

The SRAM energy counted by accesses (``make sram-energy``) was not run again
for 1.6; the SRAMs' accesses are those of 1.5's workload, unchanged.

What the release does not cover
-------------------------------

The 130 MHz chip power is the sum of two sign-off prints, since sign-off
counts a partition's power only from a run that passed whole (README, Closed
and open). The stricter antenna deck ran on both tops' released GDS (``make antenna-edges``): 0 violations on each.
