speed-04: the L1 port count off the input path
==============================================

At 6.667 ns the top's worst path in speed-01 was a BICM input:
``bicm_l1_cell[15]``, the block-start flag of the L1 stream, into
``u_preamble.port_count[11]`` at -0.034 ns. The preamble builder counts the
L1 cells at the pins, so that it can close the edge skid after a block's last
cell. The count ran through a multiplexer on the pins' first flag ahead of
the compare with the block length and the 12-bit increment, so the flag,
which arrives 3.4 ns into the cycle, drove 17 cells:

::

  port_index = port_first ? 0 : port_count
  port_last  = port_index == {columns - 1, 7}
  port_count <= port_last ? 0 : port_index + 1

A first cell is cell 0, and cell 0 is never a block's last, since the low
three bits of the last index are 7. The flag therefore only has to select
among results of the count register, which are ready early in the cycle:

::

  count_last = port_count == {columns - 1, 7}
  port_last  = !port_first && count_last
  port_count <= port_last ? 0 : (port_first ? 1 : port_count + 1)

The registers and their next-state functions are unchanged.
``make preamble-equivalence`` proves all 1,777 register inputs and outputs of
the new module equal to release 1.4's (open equivalence passes, induction
over four cycles), and fails on a copy whose first cell counts to 2 (two
unproven). Sign-off's RTL and equivalence checks, the locked bench and the
port comparison with release 1.2's RTL pass on release 1.5.

The 1.5 top was built a second time with release 1.4's preamble builder (an
A/B build, not kept), everything else equal:

============================= ==================== ================
top at 6.667 ns, func, slow   1.4 port count       1.5 port count
============================= ==================== ================
worst setup (sign-off)        +0.390               +0.534
BICM inputs                   +0.390               +0.644
worst path                    L1 flag to the count SRAM inputs
cells after synthesis         10,246               10,241
============================= ==================== ================

The change gained 0.25 ns on the BICM class, which is now 0.11 ns behind the
top's worst class, the SRAM inputs that pay the 2.4 ns lead of the top's
SRAMs.
