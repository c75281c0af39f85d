top-05-partition-abstract: the partition's own abstract
=======================================================

The first run of the top with the partition's abstract from its routed layout,
in place of the planned one. The partition came out at 1.300 x 0.904 mm, with
its signal pins on Metal2 and Metal4 along its south edge, its supply pins on
TopMetal1 and obstructions on Metal1 to Metal5 only, so TopMetal1 stays open
over it for u_slice0's nets. Its timing views give the clock's insertion delay,
which the top's tree balances against.

Changes
-------

The die follows the partition: 3980 x 2204 um, an L of 6.238 mm2. The L's upper
arm is kept 0.96 mm high, the IFFT neighbour's height, so its box stays free
although u_slice0 is only 0.904 mm high, which leaves 56 um spare above u_slice0.
Every top port now has a buffer at its pin, as the partition's ports do.

=========================  ==============  ==============
figure                     planned         partition's
                           abstract        abstract
=========================  ==============  ==============
die (um)                   3980 x 2260     3980 x 2204
L area (mm2)               6.460           6.238
strip utilization, place   56.7%           56.7%
setup WNS, place (ns)      0.367           0.366
setup TNS, place (ns)      0.000           0.000
hold WNS, place (ns)       -0.437          -0.580
setup WNS, finish (ns)     1.232           1.067
hold WNS, finish (ns)      0.061           0.101
SRAM clock lead (ns)       0.987           1.174
router violations          0               0
=========================  ==============  ==============

Placement is timed at the slow corner with 5% derates, 0.23 ns of uncertainty
and ideal clocks. Hold at placement is before the tree and its repair.

::

  stage place: cell_area_um2 5462805 utilization_pct 62.3 instances 16411 setup_wns_ns 0.366 setup_tns_ns 0.000 ...
  stage finish: cell_area_um2 5479437 utilization_pct 62.5 instances 63381 setup_wns_ns 1.067 setup_tns_ns 0.000 hold_wns_ns 0.101 ...
  check_floorplan_top: 8 passed, 0 failed

Worst paths at placement
------------------------

=============================================  ========
path                                           slack ns
=============================================  ========
preamble buffer SRAM read to its capture reg.  0.366
pilot map SRAM read to its capture register    0.37
core reset to the L1 skid (recovery)           0.568
bicm_l1_cell[15] to the L1 edge skid's ready   0.832
register access to the read-data register      0.909
register file to u_slice0's cfg_wdata          2.149
u_slice0 cell_iq to the merge                  3.026
=============================================  ========

The top's registers are clocked about 2.2 ns after the clock pin, balanced with
the partitions' own insertion delay, so the SRAM branch leads their capture
registers by 1.17 ns, more than the planned 0.5 ns. The SRAMs' address and data
inputs keep over 4 ns of setup slack, so the lead is left as it is.

Not checked: flat timing through the partitions' netlists, IR drop, DRC and
LVS. Timing rests on the partition's abstract and is an estimate.
