release-1.1: spares, a metal-programmable revision and one set of timing libraries
==================================================================================

``make signoff RELEASE=1 THREADS=8`` was run in a clean clone of commit
``bc0be4e`` with ``build/`` empty. It built both levels to GDS and their
hand-off views, ran ``signoff run ... --release`` on the partition and then
on the top, and then the project's own checks, now 14 with the spare checks.
It took 21 minutes (``real 20m53.224s``) on 8 threads. Excerpts:
``runs/excerpts/release-1.1-make.txt``, ``runs/excerpts/release-1.1-slice.txt``
and ``runs/excerpts/release-1.1-top.txt``.

::

  PASS signoff_nfb_slice: SIGNOFF PASS nfb_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS signoff_nfb_top: SIGNOFF PASS nfb_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS floorplan_nfb_top: check-floorplan of nfb_top at finish: 11 passed, 0 failed (10+1 passed in 2 of 2 parts)
  PASS spares_nfb_slice: 11 passed, 0 failed
  PASS spares_nfb_top: 13 passed, 0 failed
  14 passed, 0 failed

A first run of the same kind on ``46fa876`` passed alike (14 of 14 in
20 minutes), but CI on that commit then failed the top's floorplan check of
the placed layout, where ``reg_clk`` meets its 39 registers until the tree
stage puts its buffer in. ``bc0be4e`` changes only that check, and its run
gave the same sign-off figures at both levels, the same flat timing report
and the same base-layer digests. The GDS and SPEF files' own checksums
differ between the two runs, since both files carry the date of writing.

CI's checks (``.ci/run`` with an empty ``HOME``) then passed 20 of 20 from a
clean clone of ``bc0be4e`` in 12 minutes, the spare checks of both levels
among them.

Both ``report.json`` files give ``"release": true`` and ``"verdict":
"PASS"``, with nothing left unrun, and sign-off's ``record`` check passed at
both levels against ``runs/signoff.csv``, which ``signoff run ... --record``
had written from the same layout in the working build. signoff/pending is
empty.

What changed since 1.0
----------------------

- Spare cells: 46 groups of nine kit cells in the partition and 48 in the
  top, inputs on tie cells of their own, outputs open (*Nitratine-FB plan*,
  section Spare cells), and ``make check-spares`` at both levels.
- Revision: each bit of the ID register's low byte comes from its own
  tie-high and tie-low pair, so the revision can change on metal alone. The
  register still reads 0x4E464201 over the register port (``regs`` run), and
  both final netlists are proved equal to the RTL.
- ``reg_clk`` drives its tree through one buffer beside its pin.
- Synthesis, layout and flat timing read the cells' Liberty that sign-off
  reads, and the routed stages time on sign-off's kind of extraction.
- The top's row that reached past the core under the notch is cut back
  (top-12-vss-drop).
- The survivors of the partition's mutant draw have their reasons in
  *Nitratine-FB design review*; the records no longer claim, without proof,
  that three of them change no output.
- The top's floorplan check prints both parts' counts, and ``make handoff``
  writes a digest of each GDS's base layers.

Release 1.0 against 1.1
-----------------------

=============================================  ======================  ======================
figure                                         release-1.0             release-1.1
=============================================  ======================  ======================
partition setup / hold slack                   +0.499 / +0.138 ns      +0.448 / +0.113 ns
top setup / hold slack                         +0.973 / +0.099 ns      +0.838 / +0.099 ns
flat setup (func, slow) / hold (fast)          +0.722 / +0.061 ns      +0.837 / +0.095 ns
shift-mode setup, partition / top              +5.372 / +1.353 ns      +4.647 / +1.539 ns
partition budget comparisons, four instances   384 of 384              384 of 384
earliest partition input (limit 0.3 ns)        0.418 ns                0.402 ns
symbol time (bound 1,720)                      1,712 cycles            1,712 cycles
request latency, empty queue / worst           8 / 10 cycles           8 / 10 cycles
synthesized cells, partition / top             16,982 / 13,511         16,957 / 13,505
placed cells, partition / top                  19,588 / 18,544         20,066 / 19,234
spare groups, partition / top                  none                    46 / 48
spare cells, partition / top                   none                    506 / 528
spare area, partition / top                    none                    7,094 / 7,403 um2,
                                                                       2.0% / 2.1%
cell area (sign-off), partition / top          351,331 / 343,343 um2   358,422 / 350,869 um2
utilization at the floorplan                   63.0% / 62.3%           63.0% / 62.3%
top strip, cells without / with spares         62.1%                   62.1% / 63.4%
power on the workload, partition / top         22.2 / 110.0 mW         22.3 / 110.3 mW
static drop partition, VDD / VSS               0.05% / 0.05%           0.05% / 0.05%
static drop top, VDD / VSS                     0.10% / 0.32%           0.08% / 0.13%
``reg_clk`` pin capacitance, top Liberty slow  106 fF                  9.0 fF
``clk`` pin capacitance, top Liberty slow      28 fF                   53 fF
mutants at a release, partition                26 of 30, 17 of 20      26 of 30, 17 of 20
mutants at a release, top                      27 of 30, 17 of 20      27 of 30, 17 of 20
lines / branches covered, partition            99.3% / 98.0%           99.3% / 98.0%
=============================================  ======================  ======================

The top's setup slack fell by 0.135 ns with the new placement. Its worst path
is now inside the preamble builder (``u_preamble.queue_read[3]`` to
``label_cell[26]``), and the port paths have more room than in 1.0: BICM
inputs +1.062 ns, IFFT outputs +1.551 ns, register port outputs +20.996 ns.
The partition's setup slack fell by 0.051 ns on its ``scan_out[1]`` output
path, whose budget counts from the registers' mean clock arrival.

The ``clk`` pin's capacitance in the top's Liberty rose from 28 to 53 fF,
which this release did not look into. ``reg_clk`` now meets one
``sg13g2_buf_8`` beside its pin, and the top's slack on ``reg_clk``
paths stayed positive: setup +18.896 ns from ``reg_req`` (+18.879 ns in
1.0) and hold +0.099 ns at ``reg_wdata[22]`` (+0.116 ns at ``reg_addr[9]``
in 1.0).

Flow against sign-off
---------------------

On the worst path of each level the flow's routed slack at finish and
sign-off's agree within 50 ps: the partition +0.400 against +0.448 ns on
``config_data[3]`` to ``scan_out[1]``, the top +0.837 against +0.838 ns on
``u_preamble.queue_read[3]`` to ``label_cell[26]``. The partition's 48 ps
come from the register that stands for the mean clock arrival, which the
flow picks with slow and fast loaded together and sign-off with one corner
(*Nitratine-FB plan*, section Timing libraries).

Base layers
-----------

``make handoff`` wrote these digests of the base layers, every GDS layer but
Metal1 to TopMetal2 and their vias. The run on ``46fa876`` and the working
build of the same sources gave the same two values, so the layout repeats at
8 threads.

=============  ====================================================================
level          ``base_sha256``
=============  ====================================================================
``nfb_slice``  ``84421dda87e7752c85f179c3d97695782ad7e04c89f59f208e7b6cd1b1eeae2c``
``nfb_top``    ``417d685d391f996facc5906fc10834e5adb17e218b79bf276901aa0004cd1cb1``
=============  ====================================================================

The SHA-256 of every hand-off view is in ``doc/acceptance/handoff_sha256.txt``.

Checks that were seen to fail
-----------------------------

``make check-spares`` failed 9 of 11 items on the partition's release-1.0
layout and 11 of 13 on the top's (no spare group, no revision ties), and 1 of
11 on a first
placement in which the spare flops' clock pins were left open (46 faults).
The top's floorplan check fails the release-1.0 layout on ``port_buffers``
(``reg_clk meets 3 cells``). The floorplan target fails with a part that
printed no count (``0 passed, 1 failed ( passed in 0 of 1 parts)``).

What was not run
----------------

- The kit's extra DRC rules: sign-off leaves them out of a release of over
  10,000 cells and says so in a note; density was not checked. Its RTL
  comparison of the partition rests 44 of 10,484 compare points on random
  cycles.
- The stricter antenna deck across the partitions' edges is not part of
  ``make signoff``; ``make antenna-edges BLOCK=nfb_top`` ran by hand on the
  layout of the ``46fa876`` run, whose final DEFs equal those of ``bc0be4e``
  byte for byte: 0 violation markers in 607 s.
- The partition's ``short_symbols`` run (14 million cycles) is not in any
  sign-off or CI run. Survivors 8, 12, 16 and 20 of the partition's draw
  stay; *Nitratine-FB design review* gives the reason for each.
- No metal-only change was made on this base; the spares and the revision
  ties are checked by placement and connection only.
