nw-05: budget views for the top's repair, and flat hold
=======================================================

The partition's timing view tells the top's repair when a path fails the
partition's own registers. It does not tell it when a pin misses the
partition's port budget, which flat timing judges: at ``scan_in`` the
view's setup arc is -1.27 ns, so the view allowed an arrival 0.74 ns later
than the 5.167 ns budget (nw-04). Both tops' flows now read a budget view
of the partition in every stage (``make budget-views``; the method is in the
plan, section Port budgets). Sign-off and flat timing keep the partition's
own views.

This record gives the attempts that settled which budgets the views carry,
and the fix of the derivative's flat hold. The hold-cell counts are the
``hold*`` cells of the finished layout.

What the views carry
--------------------

Each attempt was a whole build of ``nfb_top`` with the same netlist. The
first bounded all four budgets. Outputs were floored at the late budget at
slow and capped at the early one (the mean clock arrival) at fast.

======================================= =========== ===================================
views                                   hold cells  where the added cells went
======================================= =========== ===================================
1.6, the partition's own views          95          BICM, register-port and L1 inputs
all four budgets                        219         43 at ``u_regs.cfg_captured``, 43 at
                                                    ``u_merge.pair_high``, 13 at
                                                    partition inputs
outputs keep their own early delay      121         23 at partition inputs
partition pins take no hold margin      111         10 at partition inputs
inputs' early budget left to the        99          none at partition inputs
early-input passes
input-port margin extra 10 ps, not 20   88          (the clock-pin fix below: 91)
======================================= =========== ===================================

* The early output budget counts from the partition's mean clock arrival,
  but its port registers put every output 0.10 ns or more after the mean at
  fast (flat timing of 1.6: ``cell_valid`` 0.099 ns, ``cfg_rdata``
  0.122 ns). Capping the view there padded the top's capture registers of
  ``cell_iq`` and ``cfg_rdata`` with 86 cells for an arrival that the
  released partition never makes. The fast view keeps the outputs' own
  clock-to-output; the partition's own sign-off holds the early budget.
* The early input budget already has its own passes, at the tree stage and
  again on the extracted wires in the ECO. They measure each input from
  the mean as flat timing does and put delay cells (``early_delay_*``)
  ahead of the pin's repeater. Held by the view's hold check as well, the
  hold repair padded ten inputs that those passes had already delayed, so
  the views keep the inputs' own hold arcs.
* The views therefore carry the late budgets: every input's setup check at
  both corners and every output's clock-to-output at slow.

Flat hold (finding 4)
---------------------

Release 1.6's flat hold was set by an input port in both tops. The paths
below come from ``make flat-timing`` on rebuilds of the 1.6 layouts with
the flow's parasitics, since the 1.6 sign-off runs' full reports were not
kept. Both are func mode at fast:

* ``nfb_top``: ``ifft_ready`` into ``u_out_queue.credit_return`` (+0.065 ns
  there; +0.067 ns at sign-off).
* ``nfb_top_nw``: ``bicm_cell[36]`` into the BICM edge skid
  ``g_stream[2].u_edge_skid.spare_cell[4]`` (+0.029 ns there; +0.045 ns at
  sign-off).

The ports' input delays count from the mean clock arrival at the
registers. Alone the top counts its own registers; flat timing counts all
of them, the partitions' too, and at fast that mean lies earlier. The ECO
kept a fixed 0.10 ns at input ports for that, 0.05 ns above the flat
margin. In the derivative the gap was larger: the arm's partitions are
clocked earlier, and the ECO now measures 0.031 to 0.054 ns between the two
means across builds.

The ECO now computes the input-port margin as the flat margin (0.05 ns),
plus the measured difference between the top's mean and the mean of all
registers at fast, plus 10 ps. Each partition's registers count at its
clock pin's arrival plus the partition's own mean from the pin, weighted by
its 3,225 registers. On the final builds that gives 0.101 ns at ``nfb_top``
(top 1.296 ns, all 1.255 ns) and 0.092 ns at the derivative (1.354 and
1.323 ns).

The register clock's pin buffer
-------------------------------

With the new placement the derivative's ``reg_clk`` buffer stood 33.75 um
from its pin, and the floorplan check failed. Its slot was the nearest one
that no cell held, and the register port's logic filled the rows beside
the pin. Both clock pins' buffers now take the nearest slot that no fixed
cell holds, and the next legalization moves the logic aside. Both tops then
passed all ten floorplan targets.

Results
-------

From a sign-off slack run (``--only slack``, own ``--out``) and flat timing
on its netlists and parasitics with the partition's sign-off run:

============================== ============== ============== ============== ==============
figure                         ``nfb_top``    ``nfb_top``    derivative     derivative
                               1.6            now            1.6            now
============================== ============== ============== ============== ==============
setup, level (ns)              +0.742         +0.640         +0.441         +0.605
hold, level (ns)               +0.076         +0.053         +0.067         +0.093
setup, flat (ns)               +0.563         +0.563         +0.563         +0.563
hold, flat (ns)                +0.067         +0.053         +0.045         +0.057
hold cells                     95             91             207            184
budget comparisons, flat       402 of 402     402 of 402     400 of 402     402 of 402
============================== ============== ============== ============== ==============

The flat setup of both is the partition's SRAM read into
``u_slice_mem.u_banks.capture[91]``. The flat hold of ``nfb_top`` is now a
register path, ``u_preamble.queue_write[5]`` into
``u_regs.cfg_captured[3]``. That of the derivative is still an input port,
``bicm_cell[23]`` into ``g_stream[1].u_edge_skid.out_cell[7]``. Both are
func mode at fast. The release record gives the signed-off figures.

Not checked here: the views' pessimism. A budget-view check counts from
the clock pin's early arrival, where flat timing counts from the mean, so
on the 1.6 layout the view read the scan legs 0.14 to 0.2 ns worse than
flat timing did. The repair therefore keeps that much more than the budget
on the late inputs it works on.
