verify-05: release 1.3's enable proofs and the preamble proof on 1.7's RTL
==========================================================================

Release 1.7 added the memory test and left two proofs against older RTL
unrun or failing: the enable proofs of every unit that release 1.3 changed,
against release 1.2's RTL (``d911020``, verify-03 and verify-04), and the
preamble builder's proof against release 1.4 (``fe4fb81``, speed-04), which
CI ran and which failed on the release commit ``8d6e35f``. This record gives
both again, with the memory test idle. The RTL and the layouts did not
change.

Runs of 2026-12-24, on ``461f705`` (preamble) and ``9585e06`` (enables),
four threads each.

Preamble builder against 1.4
----------------------------

1.7's ``nfb_preamble`` has the memory test's inputs, a capture output and a
capture enable from the test, and its SRAM wrappers bring out each macro's
BIST port. The comparison with 1.4 stopped at elaboration (9 errors: the
1.4 module met 1.7's wrapper). It now reads each release with its own SRAM
wrapper, 1.4's renamed, and both with a port-select model of the macro
(``tests/equiv/sram_512x64_port_select.sv``): every pin of the BIST port
replaces the functional pin while ``A_BIST_EN`` is 1, the clock included,
as in the kit's behavioural model, and the array behind the select is one
black box that both sides share. 1.7's test inputs and ``scan_mode`` are
tied to 0, and its capture output is left out.

Each macro's ``A_BIST_CLK`` pin differs by design (1.4 ties it low, 1.7 joins
it to ``clk``) and is left unmatched; the array's clock input, which the
select feeds, is among the signals proved.

=========================================  ===============================
run                                        result
=========================================  ===============================
``make preamble-equivalence``              PASS, 2,883 signals proved
``make preamble-equivalence-fault``        PASS: the proof fails (8
(``bist_hold`` tied to 1)                  unproven) with the functional
                                           port held
CI from a clean clone of ``461f705``       53 of 53 passed, 22.5 min
=========================================  ===============================

Enable proofs against 1.2
-------------------------

A first run of ``make enable-equivalence`` on 1.7 as it stood passed 9 of 15
units. Six failed, none with a difference: the bank controller, pilot map
and preamble builder did not lower (the SRAM wrappers' select-rule
assertions use SVA that the lowering's reader refuses), and the intake, the
partition registers and the top registers were refused for ports that 1.2
lacks (``hold``, ``mbist_read_data``, ``l1_take``). The same six units of
1.6.1 (``5e4d3bf``) passed, so all six misses came with the memory test.

Changes, all in the proof harness:

- The lowering reads the RTL without its assertions, which are not logic.
- The qualified wrappers of the bank controller, intake and preamble builder
  tie the memory-test inputs and ``scan_mode`` to 0 on the current side;
  1.2's side keeps its own copy of each wrapper (``*_qualified_1.2.sv``).
- The pilot map and both register blocks run as ``*_mission`` tops
  (``tests/enable``): the current unit on 1.2's ports with the test idle,
  against 1.2's unit passed through. The top registers keep ``l1_take`` as a
  free input on both sides (1.2's does not read it) and leave out the
  test's write and fresh strobes.
- Two differences by design are taken out of the comparison, each in one
  place: the partition's ID (0x5C01 in 1.2, 0x5C02 in 1.7) reads back as
  1.2's value through a copy of the read register's timing in the mission
  wrapper, and the top's revision ties are read from a model that gives 1.2's
  mark (0x02) on both sides (``tests/enable/nfb_revision_mark.sv``).
- The reference's SRAM wrappers join ``A_BIST_CLK`` to ``clk``, as 1.7's do.
  The macros are compared at their pins, and the macro clocks its array from
  ``A_CLK`` while ``A_BIST_EN`` is 0, which it is in 1.2 and in 1.7's mission
  mode. Without this, the bank controller, pilot map and preamble builder
  differed only at that pin.

=================================== ============== ==========================
run                                 result         note
=================================== ============== ==========================
``make enable-equivalence``         15 of 15       each proved from reset
``make enable-equivalence-fault``   PASS           fails on the bank map's
                                                   faulty row load, as before
``make enable-equivalence-slice``   units 7 of 7,  ``slice_mem_shell`` and
                                    steps 3 of 5   ``nfb_slice`` fail
``make enable-equivalence-slice-``  FAIL           the partition step does
``fault``                                          not elaborate, so its
                                                   fault is not seen
=================================== ============== ==========================

Open
----

The partition-level steps of verify-04 are not held on 1.7. The slice
memory's shell and box (``tests/enable/nfb_slice_mem_box*.sv``) have 1.6.1's
ports, so the shell step is refused for the wrapper's undriven test pattern,
and the partition step does not elaborate. Beyond the ports, 1.7's
partition starts a memory test on a register write, which 1.2 lacks, so a
partition step would also have to leave the memory-test registers
(0x20 to 0x25) out of the access stream. This was not built. The partition's
own behaviour against 1.6.1 stands on ``make port-compare`` (15 of 15 bench
runs, every port and edge).
