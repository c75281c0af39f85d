signoff-04: both levels signed off
==================================

Both levels were signed off one after the other with ``--record`` on the
layouts of signoff-03 (flow of commit 3ff1988, RTL frozen at 13aba4f) and
the testbench of commit cc6bb90, which adds the ``drain`` run. Verdict lines:
``runs/excerpts/signoff-slice-04.txt`` and ``runs/excerpts/signoff-top-04.txt``.

=======================  ===================  ===================
figure                   nfb_slice            nfb_top
=======================  ===================  ===================
verdict                  SIGNOFF PASS, 28     SIGNOFF PASS, 30
                         checks               checks
mutants, general draw    26 of 30             27 of 30
mutants, control draw    17 of 20             17 of 20
coverage, lines          99.3%                99.6%
coverage, branches       98.0%                98.6%
setup slack              +0.499 ns            +1.096 ns
hold slack               +0.138 ns            +0.100 ns
power on the workload    22.2 mW              109.5 mW
static drop              0.052%               0.092%
=======================  ===================  ===================

Cause and fix
-------------

The partition's general draw stood at 25 of 30 in signoff-03. One survivor
let the write stream ask for dummy cells while it waits for the old block to
drain after an N change. The specification did not exclude that, so no test
could call it wrong. The interface specification now says that no dummy is
asked for during the drain, and the ``drain`` run ends slice 0's stream with
the first cell of the block that changes N, holds ``ifft_ready`` low so that
the drain cannot end, resumes the stream, and checks that no dummy enters
that block after its first cell. On a copy of the RTL with the survivor's
change the run fails with ``DUMMY_COUNT reads 0x00000002, expected
0x00000000``. The draw then reached 26 of 30, the partition passed, and the
top's level check with it.

Sign-off notes that at a release only the design's own testbench counts: the
partition's general draw is then 25 of 30, since the short-symbol counter's
bit 13 is caught only by the partition's own bench. A release run has not
been made.
