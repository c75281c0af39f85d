release-1.8: dummies complete a block that a stopped stream leaves short, and rst_n clears the register port's answer
=======================================================================================================================

Release 1.8 is commit ``75ea08c``. It mends two defects of release 1.7.1's
RTL, both with legal inputs (review rows RD-1 and RD-2), and builds the
partition and both products again from the mended RTL, in one pass with no
ECO or metal-only patch.

The defects
-----------

RD-1. A BICM stream that stops between FECFrames stopped every slice. In
``nfb_ti_write`` the dummy request needed a lag above 64 positions, the lag
being 4N minus the write position once the TI read stream had finished its
block, so dummies stopped 64 positions before the block's end. The block
never completed, its cells were never read and ``slice_ready`` stayed 0. The
request also waited for the first block to be complete, so a stream that
stopped before its partition held 4N cells kept the output from ever
starting.

RD-2. A register read whose done level was already in the first flop of the
``reg_clk`` synchronizer when ``rst_n`` fell was acknowledged in reset, with
``reg_rdata`` loaded from ``access_rdata``, which ``rst_n`` had just cleared.
The synchronizer was reset by ``reg_rst_n`` alone. The host took 0 as the ID
and never asked again.

The mends
---------

- ``nfb_ti_write``: while the read stream runs, dummies are asked for above
  a lag of 64 as before. Once it has finished its block, and in block 0,
  which follows no read, they are asked for as long as the block's remaining
  positions exceed the cells on their way from the packetizer (at most
  three), from the stream's first cell after reset. A first form that asked
  up to the block's end without counting the cells on their way put two
  dummies after the first cell of ``drain``'s new block, which that run
  refuses; the count of cells on their way keeps them out.
- ``nfb_top``: a third reset synchronizer, ``u_answer_reset_sync``, in
  ``reg_clk``, asserted by ``rst_n`` or ``reg_rst_n``, resets the done
  synchronizer, ``reg_ack`` and ``reg_rdata``. A first form that took the
  core reset itself into those flops gave 36 crossings from
  ``u_core_reset_sync.synced`` into ``reg_clk`` that sign-off's crossing
  check had no scheme for; with the synchronizer the raw resets reach only
  reset synchronizers, as the listed ``reset`` crossings require.
- ``nfb_reg_port``: no request is taken while ``reg_rst_n`` is asserted, so
  the held address and data stay as they are for an access in flight, and
  an access whose request fell before it finished (``reg_rst_n``) ends
  without a done level, so that only the request that is up is answered.
- The crossing reason of ``u_regs.access_rdata`` to ``u_reg_port.reg_rdata``
  now says that ``rst_n`` clears the read data only as it also clears the
  done synchronizer and ``reg_rdata``.

*Nitratine-FB interface* says what the RTL now does (Intake and packetizer,
Register port, Meeting points, Resets), and the reference model has a stream
that stops between frames.

Tests
-----

Sign-off's bench check is at its limit of twelve runs, so the three new
cases are directed runs of the same testbench (``make directed``). The old
RTL is release 1.7.1's (``461f705``), run by ``make directed-defects``:

======================= =================================================== ==========
run                     1.7.1's RTL                                         1.8's RTL
======================= =================================================== ==========
``stop_after_first``    no data symbol for 20,000 cycles after 8; slice 2   passed
                        reads BLOCK_COUNT 2, DUMMY_COUNT 8
``stop_before_first``   no data symbol at all; slice 3 reads BLOCK_COUNT 0, passed
                        DUMMY_COUNT 0
``reset_read_ack``      30 of 48 points miss: 25 reads acknowledged in      passed
                        reset, 20 of them with 0
======================= =================================================== ==========

On 1.8's RTL ``stop_after_first`` runs to output block 5: block 2 of slice 2
holds its 88 cells and 72 dummies, and slices 0, 1 and 3 are checked cell by
cell. ``stop_before_first`` runs to output block 3 with slice 3's 150 cells
and 330 dummies in its block 0. ``reset_read_ack`` has 7 reads acknowledged
before ``rst_n`` and 41 after its release, none in reset. The block check
now takes a dummy at a frame boundary in block 0 too, but never as its first
cell. The twelve sign-off runs pass unchanged; none of them had failed on
1.7.1's RTL.

``make port-compare`` leaves out ``reset_clk``: its read held through
``rst_n`` is acknowledged after the answer's synchronizer, up to two
``reg_clk`` cycles later than in 1.6.1, and the run's later samples move with
it (first difference at ``clk`` cycle 52,890, ``reg_ack`` 1 in 1.6.1 and 0
now). The other 14 runs compare equal, the stream pauses of ``starve`` and
``drain`` included.

The derivative's scan leg
-------------------------

The first layout of ``nfb_top_nw`` from the mended netlist ended at -0.445 ns
in the flow's timing at ``drt``, on ``scan_in[2]`` to ``u_slice0/scan_in[2]``
against the partition's budget view, while sign-off's slack was +0.280 ns.
Timing-driven placement had left the leg an inverter, a buffer and an
inverter in a row. The removal of placement buffers took inverters in
adjacent pairs only, so it stopped at once, the leg was not seen to reach
its port, and it joined the spread by way of an inverter at the strip's west
end: 6.7 mm of wire.

Three attempts followed, each judged at ``drt``:

1. The longest run of buffers and inverters with an even count of inverters
   comes off every crossing leg (commit ``6289023``). The scan leg ran
   straight below its pin (+0.312 ns at ``grt``, +0.167 ns at ``drt``), but
   364 buffers came off where 304 had, and the route ended with one
   TopMetal1 spacing marker at (1947.1, 1333.1) um, where u_slice2's top
   edge meets the channel's supply stub, between two of u_slice0's crossing
   nets ("more nets than tracks").
2. Further detailed routes from the same wires, twice (``44ee5f7``), and then
   up to six times with the marker nets' wires taken off and their global
   routes made again (``flow/nfb_top/reroute_markers.tcl``, outside the
   build): the marker moved between (1947.1, 1333.1) and (1951.7, 1329.7) um
   and stayed. The further routes were taken out again (``7b367c0``).
3. The whole-run removal only on a leg that reaches its port, the spread's
   legs losing their buffers and adjacent pairs as before (``8426369``): 308
   buffers off, 5 of u_slice0's port legs straight where 4 were, no router
   marker, +0.374 ns setup and +0.053 ns hold at ``finish``, and the scan leg
   at +0.680 ns with 3.1 mm of wire. The crossing check passes with 97, 116
   and 98 nets over ``u_slice1`` to ``u_slice3``.

``nfb_top`` has no waypoints; its rebuild after these changes gave the same
base-layer digest.

Release run
-----------

``make signoff RELEASE=1 THREADS=8`` in a clean clone of ``75ea08c`` with
``build/`` empty took 206 minutes, 34 of 34 checks passed, with CI sharing the machine for its first
50 minutes (runs/excerpts/release-1.8-make.txt):

- SIGNOFF PASS with ``--release`` at 6.667 ns: ``nfb_slice`` 30 checks,
  ``nfb_top`` and ``nfb_top_nw`` 31 each, the record check included.
- SIGNOFF PASS with each level's 130 MHz configuration.
- The memory-test runs (lock, power, grid, static drop) pass at every level:
  32.640, 171.705 and 170.664 mW.
- Flat timing of both tops with the partition in all four instances: 402 of
  402 budget comparisons each; +0.402 / +0.052 ns at ``nfb_top`` and
  +0.576 / +0.053 ns at ``nfb_top_nw``.
- All of the project's own checks pass, ``directed`` with its 10 runs
  and ``port_compare`` with 14.

The base-layer digests equal those of the working tree's layouts that the
figures were recorded from: ``nfb_slice`` ``db9a01d4...``, ``nfb_top``
``f3563a96...``, ``nfb_top_nw`` ``965cb1e8...``.

Sign-off
--------

Each configuration ran whole in the working tree on these layouts and
recorded its figures (``signoff run --record``, commit ``75ea08c``). All
passed:

=================== ============ ========== ======== ========= ==============
configuration       setup (ns)   hold (ns)  power    energy    mutants
=================== ============ ========== ======== ========= ==============
``nfb_slice``       +0.466       +0.104     8.387 mW 95.73 nJ  28/30, 18/20
``nfb_top``         +0.403       +0.051     45.194   515.84    26/30, 17/20
``nfb_top_nw``      +0.486       +0.053     45.125   515.05    26/30, 17/20
``nfb_slice_130``   +0.466       +0.104     7.579    99.81
``nfb_top_130``     +1.428       +0.051     40.841   537.82
``nfb_top_nw_130``  +1.511       +0.053     40.792   537.17
=================== ============ ========== ======== ========= ==============

Against release 1.7 the top's setup slack fell from +0.449 to +0.403 ns and
the derivative's rose from +0.191 to +0.486 ns; the workload's power fell
0.8% at ``nfb_top`` (45.560 to 45.194 mW). Lines and branches are covered
99.4% and 98.6% in the partition and 99.5% and 98.8% at the top. ``ID`` keeps
revision 0x03: no register changed, and the revision names the registers'
function (*Nitratine-FB interface*, Top register map).

Release 1.3's enable proofs against 1.2, run on 1.8's RTL
(``make enable-equivalence``): 13 of 15 units pass; ``nfb_ti_write`` differs
(RD-1) and ``nfb_reg_port`` is refused for its new ``answer_rst_n`` port
(RD-2), as the mends intend.

CI (``env HOME=<empty> CI=true bash .ci/run``) from a clean clone of
``fa7b241``, before the derivative's routing was mended, passed 53 of 54;
``gate_nfb_top_nw`` failed on the one router marker of attempt 1 above. From
a clean clone of ``75ea08c`` it passed 54 of 54, ``directed_defects``
included, in 52 minutes while the release run shared the machine.

What the release does not cover
-------------------------------

- The three new runs are directed runs only; sign-off's bench, gate-level
  and mutant runs do not include them.
- Mutant survivors of the new draws are listed in the README; none got a
  new test in this release.
