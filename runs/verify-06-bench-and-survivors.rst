verify-06: the bench after release 1.8, mutant survivors and the mended units' enable proofs
============================================================================================

Release 1.8 left three gaps in verification. Its three new cases ran only
as directed runs, so sign-off's gate-level, coverage and mutant runs never
saw them. Eleven mutants of sign-off's draws survived with no better test.
Release 1.3's enable proofs against 1.2 failed on the two units that 1.8
changed on purpose. The RTL and the layouts did not change in this work.

Runs of 2026-12-25 in the simulator, with the equivalence checker and with
``signoff``, on commits ``e5e47af`` to ``7456c41``.

The 1.8 cases in sign-off's runs
--------------------------------

Sign-off's bench takes twelve runs and all twelve are in use. Each of the
three cases now also runs after ``rst_n`` at the end of one of them
(``then_after_reset`` in the bench), with its watchdog counted from its own
start:

==================== ===================== =================================
sign-off run         case added            on 1.7.1's RTL
==================== ===================== =================================
``reset_clk``        ``reset_read_ack``    BENCH FAIL, 31 of 48 points miss
``starve``           ``stop_before_first`` BENCH FAIL, no data symbol for
                                           20,000 cycles, slice 3 at block 0
``drain``            ``stop_after_first``  BENCH FAIL, no data symbol for
                                           20,000 cycles, slice 2 at block 2
==================== ===================== =================================

All three runs pass on 1.8's RTL. ``make directed-defects`` runs the six
(the cases alone and the three sign-off runs) on 1.7.1's RTL in CI and
passes only if each ends in BENCH FAIL. Sign-off's bench check on
``nfb_top`` with the three cases added passed 16 of 16 items in 37 s of run
time for the twelve runs together, and its gate-level check passed 24 of 24
on both netlists.

The register port at a fast ``reg_clk``
---------------------------------------

Survivor 18 of the top's draw sets the port's done level one cycle after an
access starts, whatever ``access_done`` shows. At the specified 25 MHz no
port shows it: the done level needs two ``reg_clk`` flops and ``reg_ack``,
over 80 ns or ten ``clk`` cycles, and the longest access (a slice read, or a
pilot map read that waits for a fetch) ends in about eight. Port traces of
all twelve runs with the mutant differ only in ``reg_ack`` rising one
``reg_clk`` cycle earlier.

``test_reg_clk_fast`` runs ``reg_clk`` at 2 ns, outside the specified
frequency, so that the handshake alone orders the access and the answer. It
reads ``ID``, a slice ``ID``, the memory-test injection rows of the top and
of each slice (written and restored) and pilot map word 9 (rewritten with
the entries that it holds), each value unlike the one read before it, and
then restores the 40 ns ``reg_clk``. It runs at the end of ``stall_seen``.
With the mutant the run ends in ``BENCH FAIL test=stall_seen cycle 6081:
register top MBIST_INJECT_ROW (0x044) reads 0x00000000, expected
0x000015a3``.

Survivors argued unobservable
-----------------------------

No check was written for these, since none could rest on *Nitratine-FB
interface*:

- Top 4, ``u_slice1``'s reset synchronizer's first flop held at 1. Slice 1
  leaves reset one ``clk`` edge early, and its ``bicm_ready`` rises one
  cycle earlier at its own pins. The interface allows partitions to leave
  reset a cycle apart, and the top sends nothing into a slice and reads
  nothing from it in those cycles: the top's own synchronizer releases at
  edge 2, the first ``slice_valid`` is sampled at edge 6 behind two skids,
  the first configuration select at edge 7, and ``bicm_ready`` is read only
  through a skid whose output is not valid through edge 5. The top's ports
  are equal in all twelve runs. An equivalence run of the slice with and
  without the mutant, inside a model of these guarantees, ended undecided
  after 1,734 s (no relation found, no difference either), so this rests
  on the argument.
- Top 17, the pilot map's ``granted`` never set. A map access is granted
  again in each free cycle until its acknowledge: a write is repeated with
  the same address and data, a read up to three times at the same address,
  and the extra acknowledges rewrite the read data with the same value
  before the next access can start. The only effect at the ports is that a
  second ``map_written`` while a symbol waits refetches the map once more,
  so that symbol starts one cycle later. The interface does not fix that
  start cycle, so no check was written.
- Partition 15, bit 0 of a header cell's PLP held at 0 in the packetizer.
  The PLP field of a header cell is read by no unit: the mapper maps a
  header cell as QPSK with ``HEADER_SCALE``. An equivalence run of the
  mapper fed unchanged cells against the mapper fed any PLP field in header
  cells proved them equal from reset (9 s); the same run with the PLP field
  of data cells free found a difference at ``sample[10]``. That the units
  between the packetizer and the mapper pass cells unchanged rests on
  reading their RTL.
- Partition 23, the controller's ``compare_element >= 6`` turned to 7. The
  two differ only when ``compare_element`` is 6, which it never is:
  ``compare_element`` is loaded only from ``read_element``, which is loaded
  only on a read, and element 6 only writes. A k-induction proof of
  ``compare_element`` != 6 from the first ``rst_n`` passed; with its reset
  value set to 6 the same proof fails.

Survivors in the partition's memory path
----------------------------------------

Six survivors sit in the TI reader, the bank controller, the lane queue and
the FI writer. Port traces of the top and of all four partitions at every
``clk`` edge, in the twelve runs and the three 1.8 cases, show no difference
for five of them. None got a check:

- Top 6, bit 0 of the TI reader's pending position inverted in
  ``cleared``. The writer may then issue an even position while its read is
  still pending, and holds back the odd one before it. The read is the head
  of the read stream's queue and wins the bank over a write, so the stored
  data stay correct. What changes is the write pace: ``bicm_ready`` cycles
  in every slice, ``slice_ready`` timing, and which frame boundary a dummy
  takes where a stream pauses. The interface fixes none of these cycles, so
  a check of them would test the RTL and not the specification.
- Top 92, bank 3's SRAM enabled in every cycle. An idle bank reads row 0,
  which reloads the macro output and the capture register in cycles that no
  reader uses: every reader takes the capture only in the second cycle after
  its own grant. The SRAM wrapper's ``bist_enable_change`` assertion fires
  in six runs with this change at the source, but sign-off's mutants are
  built without assertions. No proof was run (the design with its five SRAM
  models was too large to try).
- Top 96, ``fetch_slot_tag == current`` inverted in the lane queue. The
  mutant drops a fetch in flight for the upcoming slot at ``req_first``. A
  PDR proof on the writer and lane queue shows that no such fetch is in
  flight when ``req_first`` comes only with ``slice_ready`` = 1, as the
  interface requires (section Requests to a partition); without that
  assumption a difference shows at step 8.
- Top 111, the lane queue's QUEUED state never set. Two invariants make
  QUEUED and COMPLETE act alike: an empty upcoming slot never has a QUEUED
  half (k-induction, depth 4), and no half is taken and released in one
  cycle (PDR). The step from these to equivalence was argued, not proved.
- Partition 92, the FI writer's ``active`` not set by ``write_start``.
  ``active`` is read only in ``write_start``, and a PDR proof shows that the
  half being written is in WRITING whenever ``active`` is 1, so the
  mutant's ``write_start`` is the same.
- Partition 107, the TI reader's ``fetch_valid`` without reset. Sign-off's
  lost reset loads the flop's next value at every edge, which in reset is
  0 because the FIFO count is cleared, and the partition's synchronizer
  holds reset for at least two edges. The equivalence checker proved the
  reader behind the reset synchronizer equal with and without the mutant
  from three reset ticks (86 s). A variant that keeps ``fetch_valid``
  through reset differs, and the new directed run ``reset_mid_read`` (one
  ``rst_n`` while the partitions read their TI blocks, then each slice's
  first block) fails on it: ``slice 1 cell differs from the reference
  (block 0)``. ``reset_clk`` does not show the variant, because its second
  reset comes soon after the first.

The PDR and k-induction runs of this record, here and in the section
above, were built for this study outside the project's checks, and CI does
not repeat them. The same holds for the equivalence runs on survivors.

Enable proofs of the mended units
---------------------------------

The reference side of ``make enable-equivalence`` is 1.2's RTL. For the TI
writer and the register port it now has 1.8's mend applied
(``tests/enable/nfb_ti_write_1.8_mend.patch``,
``tests/enable/nfb_reg_port_1.8_mend.patch``), so the proof again shows
that 1.3's enables change nothing and that the mend is the only change of
function. The register port's patch was written for 1.2's text, where
``reg_ack`` and ``reg_rdata`` share one process without 1.3's clock gate.
The check stops if a patch is missing, does not apply exactly, was already
applied, or leaves its file as 1.2 has it; each of these was tried and
stopped it.

========================================== ================================
run                                        result
========================================== ================================
``make enable-equivalence``, before        13 of 15; ``nfb_ti_write``
                                           differs at ``need_dummy``,
                                           ``nfb_reg_port`` refused for
                                           ``answer_rst_n``
``make enable-equivalence``, with mends    15 of 15, 9 min 14 s
``make enable-equivalence-mend-fault``     both units fail with a
(a fault in each mend)                     difference: ``need_dummy`` and
                                           ``access_start``
``make enable-equivalence-fault``          the bank map's fault is found
                                           at ``out_row[0]``
========================================== ================================

The partition-level steps (``make enable-equivalence-slice``) were not run
again and stay as verify-05 left them.

Sign-off on the new bench
-------------------------

Each level ran a whole sign-off with the release bars in the working tree
on release 1.8's layouts (runs/excerpts/verify-06-signoff.txt). The first
run of ``nfb_top`` (``5972d89``) failed in ``stall_seen`` in its bench,
coverage, gate-level and mutant checks: the fast ``reg_clk`` case took pilot
map word 9 from the bench's model of the map, which that run never writes,
and the two-state build read it as zeros. The second (``693265b``) built the
model when the word read 0 and failed in the gate-level runs alone, whose
random fill gives the unwritten model random values or all ones. The case
now builds the model unless the run has written the map (``7456c41``).

=============== ========= ================ ============ =================
level           commit    result           mutants      run time of the
                                                        twelve runs
=============== ========= ================ ============ =================
``nfb_slice``   5972d89   SIGNOFF PASS, 30 27/30, 18/20 46 s
``nfb_top``     7456c41   SIGNOFF PASS, 31 27/30, 17/20 55 s
``nfb_top_nw``  7456c41   SIGNOFF PASS, 31 27/30, 17/20 44 s
=============== ========= ================ ============ =================

Timing, power and energy equal 1.8's record, which each run's record check
compared. Coverage is unchanged: 99.4% of lines and 98.6% of branches in
the partition, 99.5% and 98.8% at the top. The partition's release run
counts its survivor 11, the short-symbol counter past bit 13, which only
the partition's own bench reaches and a release run does not count. The
commits after ``5972d89`` change only the fast ``reg_clk`` case and add
``reset_mid_read``, and neither is in the partition's runs. The run
time of the twelve runs now exceeds the 40 s that sign-off advises, which
lengthens its gate-level and mutant runs. At 130 MHz, ``nfb_slice_130`` and
``nfb_top_130`` passed whole runs on ``7456c41`` (SIGNOFF PASS, 30 and 31
checks); ``nfb_top_nw_130`` was stopped unfinished to land the work and was
not run on this bench.
