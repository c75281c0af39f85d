Nitratine-FB design review
==========================

The plan was checked against the requirements for ordinary operation, limits
with errors and mode changes, and its budgets. Every finding below was shown
with a failing case and is fixed in *Nitratine-FB plan* and *Nitratine-FB
interface*. The last two columns give what covers each finding now and the
result of what has been run. A finding counts as passed only for the parts
that were run.

Testbench runs are named by their ``+test=`` argument. All ran in the
simulator (Verilator 5.046) under sign-off's bench check
(``signoff run signoff/nfb_top.toml --only lock,design,bench``) on commit
07611a9, and all passed; ``drain`` joined at cc6bb90 and passed in
signoff-04. All eleven passed again in the bench checks of release-1.0
(commit ``8bfaf72``) and release-1.1 (commit ``bc0be4e``), each with
``signoff run ... --release`` at both levels. ``stall_seen`` joined in
release 1.2, whose bench check ran all twelve on the changed top
(release-1.2). Release 1.3 ran all twelve again on its new RTL at both
levels, with the testbench locked as 1.2 had it (release-1.3), and release
1.4 on its new layouts (release-1.4). No miss is
listed in ``signoff/pending``.

=================== ======== ==========================================
run                 result   figures
=================== ======== ==========================================
``workload``        passed   ``symbol_cycles`` 1712 (bound 1720),
                             ``lanes`` 2, ``request_latency`` 8
``stalls``          passed   ``request_latency`` 10 (bound 11)
``reset_clk``       passed
``reset_reg``       passed
``regs``            passed
``reconfig``        passed
``starve``          passed
``preamble``        passed
``ti_blocks_840``   passed
``ti_blocks_small`` passed
``drain``           passed   added for the mutant draw (signoff-04)
``stall_seen``      passed   added for CR-1 (release-1.2)
=================== ======== ==========================================

The five directed runs of CR-1 in this testbench, one case each, run in the
simulator under ``make directed``, since sign-off's bench check takes at most
12 runs. All five failed on release 1.1's RTL and passed on release 1.2's
(runs/eco-1.2). ``make directed`` also runs ``stall_cycle``, a bench of its
own beside the locked one:

============================= ======== ============================================
run                           result   case
============================= ======== ============================================
``stall_seen_hold``           passed   set by one stall cycle and held
``stall_seen_clear``          passed   cleared by a write of 1 to STATUS[3]
``stall_seen_clear_stall``    passed   set when a stall falls in the clear's write
``stall_seen_other_access``   passed   unchanged by a write of 0 to bit 3, by
                                       writes elsewhere and by reads
``revision``                  passed   ``ID`` reads 0x4E464203 (0x4E464202
                                       until release 1.7)
``stall_cycle``               passed   set when a stall falls in exactly the
                                       ``clk`` cycle of the clear, and cleared
                                       when the stall ends one cycle before it
``mbist_fault``               passed   SRAM faults planted in the SRAM model
                                       (stuck bits, transitions, aliased rows,
                                       mask bits stuck at 0 and 1) reported with
                                       their macro, row and element (MT-3)
``stop_after_first``          passed   a BICM stream stopped between frames
                                       after the first TI block (RD-1)
``stop_before_first``         passed   the same before the first block (RD-1)
``reset_read_ack``            passed   ``rst_n`` at each of 48 ``clk`` edges of
                                       a held read (RD-2)
``reg_clk_fast``              passed   register reads at a 2 ns ``reg_clk``, also
                                       at the end of ``stall_seen``
``reset_mid_read``            passed   ``rst_n`` once in the partitions' TI
                                       reads
============================= ======== ============================================

The last three failed on release 1.7.1's RTL and pass on release 1.8's.
Since then each also runs after a reset at the end of one of sign-off's
runs: ``reset_read_ack`` in ``reset_clk``, ``stop_before_first`` in
``starve`` and ``stop_after_first`` in ``drain``. ``make directed-defects``
runs all six on 1.7.1's RTL in CI and must see each fail.

Release 1.7 adds the memory test's checks inside existing runs, since the
bench is at the tool's limit of twelve: a good-memory test of all five
controllers with ``reg_rst_n``, pilot map accesses and offered cells in the
test window (``reset_reg``), ``rst_n`` in mid-test (``reset_clk``,
``ti_blocks_small``), fail injection on every macro (``regs``, ``preamble``,
``starve``), and refused starts after traffic (``drain``, ``reconfig``,
``stall_seen``, ``starve``). The only existing checks that changed are the
ID values, which the specification changed. ``make directed`` and the
netlist runs of both tops also run ``mbist_fault``.

The locked bench cannot see in which ``clk`` cycle a register write lands, so
``stall_seen_clear_stall`` holds ``ifft_ready`` low for the whole write. A
design in which the clear wins in exactly that cycle, and a stall in the next
sets the flag again, passes it too.

``stall_cycle`` counts the ``clk`` cycles of an access from the ``reg_clk``
edge that registers ``reg_req``, so that cycle n ends at the nth rising edge
of ``clk`` after it. In the RTL the register file's clear term was high in
cycle 3 of every write to STATUS, and ``access_start`` in cycle 3 of every
measured access. Each placement sets the flag by one stall cycle, writes 0x8
to STATUS with ``ifft_ready`` low over a window of one or two cycles in which
a beat is shown, and reads the flag back. The windows end from two cycles
before the clear cycle to two cycles after it. A clear with no stall around
it, before and after the sweep, is the control:

==================================== ========== ================
stall window, offsets from cycle 3   STALL_SEEN result
==================================== ========== ================
none (control, twice)                0          passed
-2, -1                               0          passed
0, +1, +2                            1          passed
-2 to -1                             0          passed
-1 to 0, 0 to +1, +1 to +2           1          passed
==================================== ========== ================

``make directed-netlist BLOCK=nfb_top`` and ``BLOCK=nfb_top_nw`` run the same
bench on the final netlist of each top, with the partition's final netlist
linked in, the kit's cell models and no timing; ``make signoff`` runs both on
its final netlists. A netlist has no clear term to
watch, so the run takes cycle 3 from an RTL run and checks at the pins that
the access falls in that cycle. A read of ``OUT_STALLS`` then counts one stall
cycle placed in cycle 1 or 2, and not one placed in cycle 3 or 4. The same
bench given cycle 2 or 4 on the nfb_top netlist failed in three placements
each. Every placement passed on the RTL and on both netlists:

============ =================================== =========================
run          netlists, sha256 (first 16 digits)  result
============ =================================== =========================
RTL                                              15 placements passed,
                                                 53 checks
nfb_top      top ``7d75a0005b53360e``,           15 placements passed,
             partition ``5f2ffecb07ab4593``      28 checks
nfb_top_nw   top ``2c8d13c83dfe2caf``,           15 placements passed,
             partition ``5f2ffecb07ab4593``      28 checks
============ =================================== =========================

``make directed-stall-fault`` runs the RTL bench on a copy of the RTL in which
the clear wins over a stall in its own cycle. It passes only if the run fails
there in the windows that end in the clear cycle and nowhere else. It did,
with two misses (windows 0 and -1 to 0 read 0). ``stall_seen_clear_stall``
passed on the same copy.

Two parts are still not run. The netlist runs take the clear cycle from the
RTL. A netlist that cleared the flag one cycle before its own access, with the
clear winning, would show the same pins, and only the final netlist's proof
against the RTL (sign-off's ``rtl``) rules that out. The runs have no delays,
so a ``reg_clk`` edge close to a ``clk`` edge and the synchronizer's settling
are not run. The flag's setting after ``OUT_STALLS`` has saturated (2^32 stall
cycles) is not run either.

At a release only this testbench counts for the partition's mutant draw, which
stands at 26 of 30, the bar. No run of this testbench can catch any of the four
survivors within sign-off's 40 seconds for all runs. The reasons come from the
RTL, and the figures for survivor 8 were measured with sign-off's build of the
simulator.

=====  ============================  ====================================================
draw   change                        why no run of this testbench catches it
=====  ============================  ====================================================
8      bit 13 of ``count + 16'd1``   SHORT_SYMBOLS differs only from its 8,192nd count.
       stuck at 0 in the             A slice counts at most one short symbol per
       short-symbol counter          ``req_first``, and the top sends one per data symbol
                                     of 1,704 beats, so the count needs 14.0 million
                                     cycles. The ``short_symbols`` run takes 140 s for
                                     them, and the top alone, idle, clocked by a bench
                                     that does nothing else, would need about 48 s.
12     bit 0 of ``frame_plp``        ``frame_plp`` sets only the PLP field of header
       stuck at 0 while the          cells 1 to 15. The mapper maps a header cell as QPSK
       header goes out               with HEADER_SCALE and never reads its PLP field, and
                                     no other logic decodes a stored cell.
16     ``request_first`` never       The register feeds only the lane queue, which is
       reset                         held in reset with it, so only the value captured at
                                     the partition's release edge (the second ``clk``
                                     edge after ``rst_n`` rises) can differ. The top's
                                     ``req_first`` register is 0 at that edge, because the
                                     top's own synchronizer releases it at the same edge.
20     fetch count of the slot       A slot's fetch count is read only while the slot
       that ``req_first`` drops      holds a symbol, and taking the next half clears it.
       is not cleared                A k-induction run (depth 2, outside the project's
                                     checks and not kept) of the lane queue against a
                                     copy with the change gave equal outputs and bank
                                     requests under any inputs, and failed on a copy
                                     that sets the count to 1 when a half is taken.
=====  ============================  ====================================================

At the partition's own ports, survivor 16 shows only when ``req_first`` is 1
at the release edge. That starts one symbol while both lane-queue slots are
empty, which swaps two slots that are built alike. The partition's own
testbench drives this case in its ``reset_release`` run, and the mutant
survives it too.

The model's self-tests (``python3 -m pytest model``, 32 tests) and its bank
sweep (``python3 model/bank_sweep.py``) were run and passed on the model as it
stands at 07611a9. Every run of the testbench also checks the scheduler's
assertion that its credits never exceed 11.

.. list-table::
   :header-rows: 1
   :widths: 6 7 30 25 20 12

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - DR-1
     - high
     - An in-place TI that alternates two address orders. At N = 840 the
       second block is read in natural order, so output 1 finds input cell 4
       where cell 840 belongs, and every second block leaves with 3,358 of
       3,360 cells misplaced. A test of one block passes.
     - Block k is stored with multiplier m_k = 4^k mod (4N - 1), the last cell
       fixed, and read with m_(k+1).
     - Model tests over ten blocks at N = 840 and at N = 8, 9 and 13, and over
       a whole multiplier cycle at N = 8. ``ti_blocks_840`` and
       ``ti_blocks_small``, which check eight TI blocks of every slice.
     - model passed; ``ti_blocks_840`` and ``ti_blocks_small`` passed
   * - DR-2
     - high
     - Bank = w mod 5. A TI column steps by N/2 words, 420 at N = 840, a
       multiple of five, so up to 672 accesses of one block in a row go to one
       bank and a symbol needs 1,934 cycles against 1,720.
     - Bank = (sum of the base-5 digits of w) mod 5, separate TI read and
       write streams.
     - Model sweep over every N from 8 to 840 and every block order: longest
       TI run 37, worst symbol 1,704 cycles at P = 2. ``workload`` with
       ``FIGURE symbol_cycles``, 1,712 cycles against 1,720 on the RTL.
     - sweep passed; ``workload`` passed
   * - DR-3
     - high
     - P chosen on cell count alone. At P = 4 a symbol is 852 beats and at
       P = 3 1,136, but the FI writer, last in priority, needs up to 1,598
       cycles.
     - P is 1 or 2 only; 3 or 4 need another bank plan that the sweep shows
       meeting the bound.
     - Model sweep at P = 3 and 4 (worst 1,591 and 1,581 cycles against 1,152
       and 868). Synthesis at P = 1 and 2 in sizing-01: 72,990 and 81,431
       cells for four partitions and the top, so ``LANES`` stays 2.
     - sweep passed; synthesis at P = 1 and 2 run (sizing-01)
   * - DR-4
     - medium
     - 16 credits for the output queue. After any ``ifft_ready`` stall the
       queue stays eight beats deep and every later request takes 15 to 16
       cycles against 11.
     - 11 credits, so at most 11 beats are between the request register and
       their transfer.
     - Model output stage: worst 10 cycles with random stalls, and a path of
       12 cycles is caught. ``stalls`` with ``FIGURE request_latency``, 10
       against 11 on the RTL. A credit count above 11 gives the same streams
       at the top's ports, so an assertion in the scheduler checks that the
       credits never exceed 11.
     - model passed; ``stalls`` passed; the assertion held in all ten runs
   * - DR-5
     - high
     - A rectangular die of 3.98 x 2.33 mm with the notch blocked: 9.27 mm2,
       a hand-off LEF that covers the IFFT neighbour, and ``ifft_*`` pins
       0.96 mm inside its outline.
     - The die is the L polygon (6.238 mm2 as built), with the ``ifft_*``
       pins on its inner edge and the L as the LEF outline.
     - The top's floorplan check (L area, pin edges, empty notch) and
       top-01-outline, which fitted the die to the L. In
       top-05-partition-abstract the L is 6.238 mm2 and the ``ifft_*`` pins
       stop 0.3 um inside the notch edge. The hand-off LEF's outline.
     - floorplan check passed, 8 of 8 (top-05-partition-abstract); the
       hand-off LEF of ``make handoff BLOCK=nfb_top`` carries the L as two
       OVERLAP rectangles, and its outline check passed 5 of 5 on the
       layout of signoff-03; in release-1.0 and release-1.1 the floorplan
       check passed 10 of 10 and no GDS shape lies outside the L
   * - DR-6
     - medium
     - Configuration written in traffic. A PLP entry rewritten mid-block maps
       about 1,680 cells with the wrong constellation, and N and the slice
       carriers written in separate accesses give symbols of the wrong length
       and a TI modulus that changes inside a block.
     - Shadow registers for N, n_s, slice carriers and notches, applied
       together at a commit. A PLP entry in use is never rewritten.
     - ``reconfig``: a commit in traffic that shrinks one slice to 600
       carriers, adds a notch and disables a slice, and a PLP entry filled
       in traffic. Model test of an N change.
     - model passed; ``reconfig`` passed
   * - DR-7
     - medium
     - One BICM stream pauses for 3,000 cycles after 500 of a symbol's cells.
       Its slice never completes the symbol, the scheduler waits for every
       slice, and the whole output stops with it.
     - The packetizer inserts counted dummy cells when the intake is dry and
       the slice falls behind.
     - ``starve`` with the other slices and the symbol bound checked.
     - ``starve`` passed
   * - CR-1
     - medium
     - Change request after release 1.1. ``OUT_STALLS`` saturates at
       2^32 - 1 and only reset clears it, so after 33 s of stall the host
       cannot see whether stalls go on, and before that it must read the
       counter twice to see any.
     - ``STATUS[3]`` STALL_SEEN, set in every stalled cycle and cleared by a
       write of 1, the stall winning; ``ID`` 0x4E464202. Made on metal with
       spares of the 1.1 top (runs/eco-1.2).
     - The five directed runs above and ``stall_seen``; model tests of the
       flag and the identification; sign-off of the changed top with
       ``[frozen]`` on the 1.1 database, equivalence with the new RTL and
       its synthesis, the mask check and the spare check. ``stall_cycle``
       with a stall in exactly the clear's ``clk`` cycle (cycle 3 of the
       access) and windows from two cycles before to two after it, on the
       RTL and on the final netlists of both tops.
     - all passed (release-1.2); ``stall_cycle`` passed on the RTL and on
       both netlists and failed on RTL in which the clear wins; the setting
       after saturation is not run
   * - R2-1
     - high
     - Scattered pilots that move from symbol to symbol. A slice of 840
       carriers that starts at a multiple of 96 needs 831, 831, 831 and 832
       cells in the four symbols, so no single N fits. Cells then land on
       wrong carriers.
     - The TI stays rectangular at N with fill positions, and each symbol
       carries its own count n_s through the FI, the lane queue and
       ``slice_ready``.
     - Model tests of the 831/831/831/832 block and of the scheduler's counts.
       ``ti_blocks_small``, ``stalls``, ``reconfig`` and ``preamble``, whose
       scattered pilots move inside the slices, so that n_s differs from
       symbol to symbol.
     - model passed; the four runs passed
   * - R2-2
     - high
     - Dummy cells inserted inside a FECFrame. A 4096-QAM frame of 5,400 cells
       pauses after 3,000, 100 dummies go in, and the receiver loses the frame
       and looks for the next header 100 cells early. A model built the same
       way agrees with it.
     - Frame length from PLP_FRAME_CELLS, dummies only between frames. A pause
       inside a frame inserts nothing.
     - Model packetizer test (a dummy inside a frame is refused). ``starve``
       with pauses inside and between frames, checking ``DUMMY_COUNT``.
     - model passed; ``starve`` passed
   * - R2-3
     - high
     - N changes from 840 to 420 at a block boundary. The new block's writes
       modulo 1,679 reach address 420 at once, while the old block reads it
       only at step 1,680, so unread cells are overwritten.
     - On an N change the old block is read out completely before the new one
       is written, and the multiplier restarts at 1.
     - Model test of 840 to 420 and back over twelve blocks. ``reconfig``
       changes N from 840 to 600 in one slice.
     - model passed; ``reconfig`` passed (840 to 420 and back not run on the
       RTL)
   * - R2-4
     - high
     - A commit applies N and the slice carriers at the next block boundary,
       but partitions reach their boundaries at different times and still hold
       old-size symbols, so the top asks 420 cells of symbols of 840.
     - The commit names a block number. Each partition applies it from that
       input block, the top from the first data symbol of the same output
       block.
     - ``reconfig``: the commit block is chosen from every slice's
       BLOCK_COUNT and applied by the four partitions and the top.
     - ``reconfig`` passed
   * - R2-5
     - medium
     - Half of an L1 block has arrived when the last data symbol ends. A
       preamble started then mixes two frames' L1 cells, and without a start
       mark the following blocks can stay displaced.
     - A preamble starts only with a complete, unused L1 block. Bit 15 of an
       L1 cell marks a block's first cell and restarts the write position.
     - Model preamble tests. ``preamble`` with late, partial and restarted
       blocks.
     - model passed; ``preamble`` passed
   * - PW-1
     - high
     - Power measure P1 (clock gates from synthesis). A gate without a test
       enable stops the clock of every register behind it whenever its
       enable is low, so in shift the chains would hold still there and
       break.
     - Layout swaps each synthesized ``sg13g2_lgcp_1`` for
       ``sg13g2_slgcp_1`` with ``scan_en`` on ``SCE``, as it swaps the flops.
     - ``make scan-shift`` through all 21 chains of the final netlists;
       sign-off's shift-mode timing and equivalence at both levels.
     - all passed (release-1.3)
   * - PW-2
     - high
     - Power measure P1. Synthesis reads the resets as timed to their clocks
       so that it gates the registers behind them. Were that reading to
       reach layout or sign-off, the reset pins would lose their bounds.
     - Only synthesis sets ``synthesis_reset_timed``; layout and sign-off
       read the constraints of 1.2.
     - Sign-off's ``sdc``, ``constrained`` and ``exceptions`` checks: 7
       exceptions in the partition and 18 at the top, and the same
       ``max_delay`` sums as in 1.2.
     - all passed (release-1.3)
   * - PW-3
     - high
     - Power measure P2 (register enables). A register that now holds where
       it used to reload shows a stale value at a port if any reader takes
       it without its valid, for example the merge's ``out_iq`` between
       beats.
     - Every hold rests on readers that take the register only with the
       valid that loads it; other enables skip only loads of the value
       already held.
     - ``make port-compare``: every input and output of the top and of each
       partition at every clock edge of all 15 bench runs, equal to 1.2's
       RTL from the first reset; the twelve bench runs.
     - 15 of 15 equal, all runs passed (release-1.3); no proof covers
       other input sequences
   * - PW-4
     - medium
     - Power measure P2. A register without reset that loads only with its
       valid stays unknown after the reset, so a four-state run or a
       gate-level start from X shows X at the ports.
     - Such registers also load in every cycle of the reset, through a flag
       that the reset sets.
     - ``make xcheck``; sign-off's gate-level runs; the port comparison,
       which compares unknown bits as values.
     - all passed (release-1.3)
   * - PW-5
     - medium
     - Power measure P2. An enable in front of the SRAM read capture would
       add logic to the SRAM read path, which binds the clock.
     - The capture's gate takes a flag registered on the read itself
       (``read_issued``), so the read data pin keeps its one wire.
     - Sign-off's setup at slow; the capture registers' D pins in the final
       netlist.
     - passed (release-1.3)
   * - PW-6
     - medium
     - Next base: a buffer at the top's ``clk`` pin delays both clock
       branches, and a change in the SRAM branch's lead or in the balance
       with the partitions would move hold and the port budgets.
     - One ``sg13g2_buf_8`` beside the pin drives both branches, so both
       gain the same delay.
     - The flow's SRAM lead figure; flat timing with the partition budgets
       in all four instances; the pin's capacitance in the top's Liberty.
     - passed (release-1.3)
   * - PW-7
     - medium
     - Next base: a new reset tree could break recovery or removal in shift,
       where ``rst_n`` reaches the registers through the bypass.
     - The tree carries both modes' reset through the same buffers; its long
       wires are repeated with held sizes.
     - Sign-off's recovery and removal checks in both modes at every
       corner.
     - passed (release-1.3)
   * - PW-8
     - medium
     - Power measure P3 (tree of ``buf_4`` and ``buf_8``). Smaller tree
       buffers can lengthen the partition's latency, which the top balances
       against, and widen skew at the port registers, whose budgets count
       from the mean arrival.
     - Of six settings, the one kept saves 0.48 mW with 50 ps less latency;
       the one with ``buf_2`` and ``buf_4``, which saved 0.9 mW but added
       0.3 ns of latency, was not taken.
     - power-03; sign-off's clock checks (port skew, clock slew) and hold at
       both levels; flat timing with every budget in all four instances.
     - passed (release-1.3)
   * - AR-1
     - high
     - Area recovery (release 1.4). At 62% of the strip's free area, and
       with 13 um less band above the strip's SRAMs, global routing can run
       over capacity and detailed routing can detour long wires past what
       the global routes estimated.
     - The pilot map's SRAM moved to the strip's east end, so that no
       through traffic crosses an SRAM's band. Outlines are judged at
       placement and global routing before detailed routing.
     - area-03 and area-04: gcell edges over the adjusted capacity, the
       congestion report by area, setup at global routing and routed;
       sign-off's slack at both levels.
     - failed with the SRAM in the middle (1,529 edges, +0.076 ns routed);
       passed with it at the east end (16 edges, +0.991 ns at sign-off,
       area-04, release-1.4)
   * - AR-2
     - high
     - Area recovery. Partitions closer to the strip and to each other shorten
       the top's wires into them, so inputs can arrive before the
       partition's minimum budget and hold can fail across the pins.
     - The tree stage's delay cells on early partition inputs and the hold
       repair at the tree and global routes stay as in 1.3, with the hold
       margin of 0.1 ns (a build at 0.05 ns and one without the global-route
       repair were tried, area-03 and area-05).
     - Flat timing with every partition budget in all four instances, in
       both modes at every corner; sign-off's hold at both levels.
     - passed: 384 of 384 budget comparisons, flat hold +0.069 ns
       (area-04, release-1.4; the build without the global-route repair
       read +0.034 ns)
   * - AR-3
     - medium
     - Area recovery. A smaller die has fewer straps and a denser strip, so
       the static drop could rise past each level's share of 2.5%.
     - The grid scripts are unchanged and follow the outline; the
       partitions' TopMetal1 pins keep their pitch.
     - Sign-off's ir check at both levels.
     - passed: partition 0.028% on VDD and 0.031% on VSS, top 0.066% on
       both (release-1.4)
   * - AR-4
     - medium
     - Area recovery. With a shorter strip and the pilot map's SRAM moved,
       the spare groups may no longer reach every logic cell, and a unit's
       centre can fall over an SRAM where no group fits.
     - The cover of groups is rebuilt from the new placement; the preamble
       builder's group leaves out the buffers' SRAM side, which the capture
       groups serve.
     - ``make check-spares`` at both levels on the final DEFs.
     - failed once on the preamble's group (63.9 um, area-04); passed with
       the builder's group (12.0 um, 48 groups, farthest cell 135.3 um,
       release-1.4)
   * - AR-5
     - medium
     - Area recovery. The partition's west, east and north edges are 29 um
       shorter, and a pin moved with the outline would change the top's
       channel repeaters and every mirrored instance.
     - All 126 signal pins stay on the south edge between the south SRAMs,
       whose edge keeps its length.
     - The pins of the new abstract LEF compared with 1.3's; the
       partition's floorplan check.
     - passed: all 126 pins at the same layer and rectangle as in 1.3
   * - SP-1
     - high
     - Speed grade (release 1.5). A 1.3 ns SRAM clock lead takes 1.3 ns from
       the SRAMs' address, data and enable inputs, and could break their hold
       at fast if the branches drift apart.
     - The inputs had about 5 ns of spare setup at 7.692 ns; the SRAM's hold
       is judged at fast by sign-off with the lead as built.
     - speed-01 (1.4's layouts at 6.667 ns by class); sign-off's slack at
       both levels; ``make slack-classes`` on the 1.5 layouts.
     - passed: SRAM inputs setup +0.639 ns (partition) and +0.585 ns
       (top), hold at fast +0.498 and +0.632 ns against +0.238 and
       +0.416 ns in 1.4 (release-1.5)
   * - SP-2
     - medium
     - Speed grade. Hold buffers placed by an estimate stand on paths that
       become critical at 6.667 ns, such as the BICM inputs' trunks.
     - The flow's wires take each corner's capacitance scale as sign-off's
       extraction does, so hold repair no longer pads by an estimate that
       put the BICM skids' clock 0.14 ns late.
     - ``scripts/bicm_hold_cells.py`` on the final DEF; sign-off's setup on
       the BICM inputs and flat hold.
     - passed: BICM inputs +0.724 ns setup and +0.158 ns hold; 82 hold
       cells on their trunks against 150 (speed-03). The top's hold cells
       grew from 366 to 600 on gated capture registers of the register
       block, whose paths keep 1.0 ns of setup slack (speed-05)
   * - SP-3
     - medium
     - Speed grade. The partition's lead lengthens its insertion delay, so
       the top's tree must balance its registers against deeper partitions,
       and skew or OCV on the paths across the partitions' pins grows.
     - The top reads the insertion delay from the partition's Liberty and
       balances to it; the port budgets count from each level's mean
       arrival.
     - Sign-off's ``clocks`` check at both levels (latency, skew, port
       skew); ``make flat-timing``.
     - passed: partition latency 1.818 ns, skew 0.110 ns, port skew
       0.058 ns; top 3.040, 0.155 and 0.062 ns; flat mean arrivals within
       0.07 ns of the top's (release-1.5)
   * - SP-4
     - medium
     - Speed grade. Synthesis and repair at 6.667 ns upsize logic, which
       costs area and power and could push the starting utilization off 63%
       and 62%.
     - RTL and floorplan fixes first; the outlines stay only if the
       utilization stays within half a point.
     - The floorplan checks of both levels (two-sided bounds); sign-off's
       power and ``symbol_energy_nj`` goals.
     - passed: partition 63.1% at the floorplan, strip 62.3% at
       placement; standard-cell area -0.04% and +0.9%; 94.6 and 501.2 nJ a
       data symbol against 99.2 and 523.0 nJ (release-1.5)
   * - SP-5
     - high
     - Speed grade. The 130 MHz grade must still meet every target on the
       same layout, with its power at the longer period.
     - Every bound that stands for one period follows ``clk_period``; the
       workload runs at the grade's period.
     - Sign-off's timing and power checks with ``-D grade=130 -D
       period=7.692``, in runs of their own.
     - passed: partition +0.470 / +0.111 ns, top +1.539 / +0.089 ns,
       flat +1.589 / +0.074 ns; 98.6 and 522.5 nJ a data symbol
       (release-1.5, 130 MHz runs)
   * - SP-6
     - high
     - Speed grade. The budgets of the partition's pins shrink to 5.167 ns
       outside, and could be missed in one of the four instances while the
       top alone passes.
     - The partition keeps 1.5 ns at its pins; the top delays early inputs
       and repeats long wires.
     - ``make flat-timing`` on both levels' final netlists and sign-off's
       parasitics, every mode and corner.
     - passed: 402 of 402 comparisons, earliest input 0.406 ns
       (``u_slice3/scan_in[2]``), after one miss at 0.272 ns fixed in the
       top's tree stage (speed-05, release-1.5)
   * - NW-1
     - high
     - Derivative (release 1.6). Both arm partitions' buses, about 125 nets
       each, would run down over the bottom row's east partition on
       TopMetal1, which holds about four wires in each 23 um gap between its
       straps, 207 across 1,300 um. A global router that counts every
       2.28 um track would show no overflow, and the shortfall would first
       appear in detailed routing.
     - The lower arm's nets run west in the channel under the notch and
       down over the bottom row's west partition, by waypoints in the
       channels; the bottom row's east partition and both arm partitions
       share one orientation.
     - A detailed-route trial of the placement (``make route-trial``), and
       ``make check-crossings``, which counts the nets that must cross
       each partition and those whose wires cross it against the 175
       wires that global routing may use between its straps. The check
       fails on a trial with both arms' nets over ``u_slice2`` (CI's
       ``crossings_bad_input``).
     - passed: trial 0 violations after detailed routing; released
       layout at most 138 of 175 (``u_slice1``); trial with both arms over
       ``u_slice2`` fails, 204 of 175 (nw-02, release-1.6)
   * - NW-2
     - medium
     - Derivative. MX turns all partition pins to the north edge. The upper
       arm's pins would face the die edge, and its nets could return only
       over three partitions or through the 20 um gap beside the notch.
     - Instances R0 or MY only; repeaters stand in channels on the pins'
       side.
     - The top's floorplan check rejects MX; ``make floorplan-faults``
       turns ``u_slice0`` to MX in memory and expects the check to fail.
     - passed: all four instances R0; the MX fault fails the orientation
       item, as do the five other faults their items (nw-02)
   * - NW-3
     - medium
     - Derivative. The top's clock routes on Metal3 to Metal5, which every
       partition blocks, so the arm's ``clk`` pins are reached by detours of
       about 1.4 mm each, an estimated 0.3 to 0.5 ns of skew after routing
       at slow. The early-input delay cells are placed before routing,
       against the arm's earlier estimated arrival.
     - The clock may cross the partitions on TopMetal1 between their
       straps; the early-input pass runs again on the extracted wires at
       the routed stage.
     - Sign-off's clock figures; flat timing in all four instances with
       each instance's mean clock arrival and earliest input recorded.
     - passed for the clock: on the released layout the arm instances'
       registers come 0.161 and 0.170 ns before the top's at slow, within
       0.1 ns of the bottom row's, skew 0.141 ns; the routed pass found
       the earliest input at 0.338 ns and added nothing (nw-03). The arm's
       two ``scan_in`` misses of 1.6 (up to 0.062 ns) are closed: their legs
       start at the scan ports, and now run straight below their pins with
       the repair reading the late budget (nw-04, nw-05); flat timing meets
       all 402 budget comparisons in release-1.6.1
   * - MT-1
     - medium
     - Memory test (release 1.7). A 500-cell controller adds about
       11,700 um2 to the partition, 64.2% on release 1.4's outline, and
       both tops grow. The project's sign-off configurations held each
       level to 1.4's exact outlines, so all three area goals would fail at
       both grades.
     - The outlines are derived again at 63% and 62% from 1.7's synthesis,
       and the project's area goals follow them, within the locked goals.
     - The floorplan check at both utilizations (``make check-floorplan``
       at the floorplan and at placement); sign-off's goals at all three
       levels and both grades.
     - passed: the controller is 1,117 cells (16,366 um2) in the partition,
       whose netlist filled 1.4's outline to 64.8%; partition 1,300 x
       900.09 um at 63.1%, strips at 62.4% and 61.8% of their free area;
       the goals 1,170,117, 8,740,319 and 8,700,490 um2 hold (mbist-01)
   * - MT-2
     - medium
     - Memory test. After ``rst_n`` a slice takes BICM cells, or the host
       sets ``CTRL.RUN`` and loads the pilot map, and then writes START. The
       flags that should refuse the start sit behind the controller's clock
       gate, which opens only for a test or a write to its own registers, so
       they never see those events. The start is accepted and overwrites the
       TI block or the pilot map in use.
     - The record of traffic since reset is kept by registers on the free
       clock (``traffic_seen`` in each partition and in the top's register
       file), outside the controller's gate.
     - Testbench runs that start tests after traffic and expect a refusal
       with the memories unchanged (``drain``, ``reconfig``,
       ``stall_seen``), and the partition bench's start after a cell at
       edge -1 or a ``req_first``.
     - passed in the bench check of every level
   * - MT-3
     - medium
     - Memory test. A mask bit stuck at 1 (``A_BM[20]`` of a partition
       bank) passes, because the March elements write with every mask bit
       at 1 and the mask element always masks the same cell. In operation a
       write of cell 0 then corrupts bit 20 of the other cell. The top's
       16-bit and 32-bit masked writers are exposed the same way.
     - The mask element rotates the masked cell with the row, by the unit
       that each SRAM's writer masks.
     - The directed SRAM-fault run (``make directed``, and on both tops'
       final netlists), with mask bits stuck at 1 and at 0; the model's
       self-test that a fixed cell lets the stuck-at-1 bit pass.
     - passed: every planted fault reported with its macro, row and
       element, on the RTL and on both final netlists; with the compare
       cut the run fails (``make directed-mbist-fault``)
   * - MT-4
     - medium
     - Memory test. The ``A_BIST_EN`` rule was to be held by a testbench
       assertion, but the sign-off bench may not reach inside the design.
       With the assertion in the RTL, ``rst_n`` in mid-test breaks the rule:
       every test cycle is an access, and ``A_BIST_EN`` would fall
       asynchronously in the cycle after one. The pin also has no timing
       check.
     - The assertion sits in each SRAM wrapper. On ``rst_n`` the BIST
       enables clear at once and ``A_BIST_EN`` falls at the next ``clk``
       edge, and the functional enables are held low in the window and
       during reset. A maximum delay of one period less the SRAM lead bounds
       ``A_BIST_EN``.
     - The wrapper assertions in every simulator run of the RTL (the
       directed runs, the X check); the ``reset_clk`` run with ``rst_n`` in
       mid-test; the constraint in the effective constraints and the
       partition's timing report of sign-off.
     - passed in the simulator; the sign-off bench builds without
       assertions, so its runs do not evaluate them. The bound holds with
       3.18 ns to spare in the partition and 1.29 ns in ``nfb_top``
       (mbist-02)
   * - MT-5
     - low
     - Memory test. Fail injection inverts one bit at every compare, so the
       first failure is always the first read element at row 0. A mutant
       that sticks the down elements' direction at up, or a bit of the
       first-failure row at 0, passes every test.
     - The injection names a macro, a bit, a row and a read element.
     - Testbench runs that inject in down elements at rows 0x0AA and
       0x155, in an up element and in the mask element, on every macro of
       the slices and the top (``regs``, ``preamble``, ``starve``).
     - passed in the bench check of every level
   * - RD-1
     - high
     - Found in release 1.7.1. A BICM stream that stops between FECFrames
       stops every slice: with the TI read stream idle, dummies were asked
       only up to 64 positions before the block's end, and none before block
       0 was complete. With slice 2 at N = 40 and three frames of 120 cells,
       output blocks 0 and 1 go out and then nothing, and 88 cells stay in
       block 2.
     - While the read stream is idle, and in block 0, dummies are asked for
       as long as the block's remaining positions exceed the cells on their
       way, from the stream's first cell after reset.
     - ``stop_after_first`` and ``stop_before_first``, alone and at the
       end of ``drain`` and ``starve``; model tests of a stream that
       stops.
     - passed; both failed on 1.7.1's RTL
   * - RD-2
     - high
     - Found in release 1.7.1. A read whose done level is in the ``reg_clk``
       synchronizer when ``rst_n`` falls is acknowledged in reset with
       ``reg_rdata`` = 0, which ``rst_n`` had cleared, and the host never
       asks again.
     - A reset synchronizer in ``reg_clk``, asserted by either reset, clears
       the done synchronizer, ``reg_ack`` and ``reg_rdata``. No request is
       taken in ``reg_rst_n``, and an access whose request fell before it
       finished ends without a done level.
     - ``reset_read_ack``, alone and at the end of ``reset_clk``;
       ``reset_reg`` unchanged; sign-off's crossing check on both tops.
     - passed; ``reset_read_ack`` failed on 1.7.1's RTL at 30 of 48 points
