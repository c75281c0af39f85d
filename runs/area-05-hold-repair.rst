area-05: hold repair on the routed layout and at the global routes
==================================================================

area-01 counted 297 hold buffers in the release 1.3 top. area-03's build
with the 247.2 um strip had 664, and 326 of them came from one call. Its
routed layout missed setup by 42 ps, which starts the flow's ECO on the
extracted wires, and the ECO repaired setup and then hold, though hold was
met:

::

  eco_setup_before_ns -0.042 eco_hold_before_ns 0.097
  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 326 hold buffers.

With hold met, the repair still pads every end under the flow's margin of
0.1 ns. The ECO of both levels (``flow/BLOCK/eco.tcl``) now repairs setup
only if setup misses and hold only if hold misses after that. The same
layout, routed again from its global routes with the new rule:

=====================================  ===================  ===================
247.2 um strip, routed                 repair both          repair what misses
=====================================  ===================  ===================
instances after the ECO                16,343               16,017
hold buffers                           664                  338
standard cells at finish (um2)         337,569              335,112
setup / hold, flow's routed (ns)       +0.076 / +0.132      +0.076 / +0.097
=====================================  ===================  ===================

In the release 1.4 layout the ECO does not run at either level, since the
routed slacks are positive (top +0.992 / +0.069 ns, partition +0.386 /
+0.114 ns before it).

Hold repair at the global routes
--------------------------------

Most of the remaining hold buffers of the release 1.4 layout (area-04,
build 3) stand on the BICM edge skids' inputs, and their paths meet hold by
far: ``g_stream[0].u_edge_skid.spare_cell[3]`` and ``out_cell[3]`` both have
+0.34 ns at fast on the routed layout, behind a ``sg13g2_dlygate4sd2_1``
from the tree stage and a ``sg13g2_dlygate4sd3_1`` from the global-route
stage. The global routes' estimate puts the clock at those registers late:

=======================================  ============  ============  ============
clock at ``spare_cell[3]``, fast (ns)    placement     global        extracted
                                         estimate      routes        (routed)
=======================================  ============  ============  ============
at the register                          1.059         1.217         1.031
at the port budgets' reference register  0.950         0.911         0.910
hold slack with both delay cells         +0.364        +0.167        +0.343
=======================================  ============  ============  ============

The estimate of the global routes places the skid registers 0.19 ns later
than the extracted wires do, so its repair adds a second delay cell that the
routed layout does not need. A build without hold repair at the global
routes (the tree stage and the routed ECO kept) took 260 fewer cells, and
met hold at sign-off (+0.062 ns), but flat timing then read +0.034 ns on
``bicm_cell[27]`` into ``g_stream[1].u_edge_skid.spare_cell[11]``, under the
release's +0.05 ns. Flat timing counts the ports from a register near the
mean arrival of all registers, the partitions' included, which arrive
earlier than the top's at fast, so the top's port paths need more than the
top alone shows. The global-route repair stays as in 1.3, and with it flat
hold is +0.069 ns (``g_stream[3].u_slice_skid.spare_cell[4]`` into
``u_regs.cfg_captured[28]``).

=====================================  ===================  ===================
release 1.4 layout                     with hold repair at  without
                                       the global routes
=====================================  ===================  ===================
instances at the routed stage          15,964               15,704
hold buffers                           366                  not counted
setup / hold at sign-off (ns)          +0.991 / +0.069      +1.162 / +0.062
flat setup / hold (ns)                 +0.477 / +0.069      +0.477 / +0.034
=====================================  ===================  ===================

Not run: a repair at the global routes that counts the clock from the
placement estimate, and a tighter skew bound at the port registers.
