top-08-partition-repeaters: a repeater at every partition pin
===============================================================

The top was rebuilt from its floorplan on the partition of
top-06-openroad-options, with repeaters between the partitions' pins and the
strip. The RTL, the floorplan and the partition's views are those of
top-07-flat-timing.

Cause
-----

In top-07-flat-timing, u_slice0's outputs left their port buffers up to
1.446 ns after the partition's mean clock arrival, against the 1.5 ns that the
partition keeps. Each output pin is an ``sg13g2_buf_2`` inside the partition,
and the top drove its wire to the strip from that buffer with no repeater: up
to 0.41 pF, where the partition's constraints assume 20 fF. Of u_slice0's 70
outputs, 68 carried more than 0.1 pF (63 of u_slice2's). The top's own timing
did not show this, because it sees the partition's output arc with its load
and had 4.7 ns to spare on these paths. The inputs were driven from wherever
the top's logic stood, not by the ``sg13g2_buf_4`` next to the pin that the
partition's constraints assume.

Fix
---

``flow/nfb_top/place.tcl`` now puts a repeater in the channel below every
partition pin once the channels are open, before the repair: an
``sg13g2_buf_8`` (8 fF) after each output that has a load, and an
``sg13g2_buf_4`` ahead of each input, the clock excepted. The 492 repeaters
and the stubs to their pins are held (do-not-touch) and fixed after their
first legalization. Without that, setup repair sized them down to
``sg13g2_buf_1``, and later legalizations pushed u_slice0's output repeaters
up to 210 um along the channel under it, which has four rows.

The wires from the repeaters to the strip are then repeated by
``repair_design -max_wire_length 1000`` with every other net held, buffers
smaller than ``sg13g2_buf_4`` barred, and the new repeaters held afterwards.
A length limit over the whole strip (500 um) added 1,715 buffers at placement,
of which setup repair took 1,069 out again. Without the bar and the hold,
repair left chains of ``sg13g2_buf_1`` on the partitions' reset, which cost
3 ns in shift mode, a mode the flow does not time. Nets of more than nine
pins, such as the scan enable, keep the trees that the normal repair builds.
The diodes that ``route.tcl`` places at the partitions' pins and loads before
global routing now lift the hold on a stub while they join it.

Results
-------

The layout below was built from commit 79bc1fe, whose constraints give
``scan_en`` and ``scan_mode`` the scan pins' input delay and bound ``rst_n`` to
the partitions' reset pins. A first run with these scripts on the constraints
of top-07 ended at +1.285 ns setup, +0.096 ns hold, and +0.775 ns flat in shift
mode at slow, with the same loads at the pins.

=====================================  ==============  ==============
figure                                 top-07          top-08
=====================================  ==============  ==============
setup WNS, finish (ns)                 +1.246          +1.400
setup TNS, finish (ns)                 0.000           0.000
hold WNS, finish (ns)                  +0.094          +0.099
router violations                      0               0
check_antennas, drt (nets)             0               0
partition pin repeaters                0               492
wire repeaters                         0               158
diodes at partition pins and loads     492             492
cell area, finish (um2)                5,478,572       5,491,026
strip utilization (floorplan check)    59.2%           61.4%
flat cell_out, u_slice0 (ns)           1.446           0.772
flat cell_out, worst slice (ns)        1.446           0.776
flat cfg_rdata, worst slice (ns)       1.251           0.698
flat bicm_ready, worst slice (ns)      0.829           0.762
flat cfg_in, worst slice (ns)          5.437           5.896
flat req_in, worst slice (ns)          3.962           5.209
flat setup WNS, func slow (ns)         +0.729          +0.729
flat setup WNS, shift slow (ns)        +1.243          +0.971
flat hold WNS, fast (ns)               +0.091          +0.092
=====================================  ==============  ==============

The flat arrivals are the worst over both modes and all corners, counted from
each partition's mean clock arrival, against 1.5 ns for outputs and 6.192 ns
for inputs. With the final parasitics at nominal capacitance, no partition
output drives more than 14.7 fF (the buf_8, its diode and at most 4.1 fF of
wire), and every repeater and diode stands within 30 um of its pin.

::

  stage place: ... partition_repeaters 492 wire_repeaters 158
  stage finish: cell_area_um2 5491026 utilization_pct 62.6 instances 63787 setup_wns_ns 1.400 setup_tns_ns 0.000 hold_wns_ns 0.099 ...
  cell_out   out     1.500     0.772     0.774     0.776     0.774         -  u_slice2/slice_ready (func_slow)
  162 passed, 0 failed
  check_floorplan_top: 8 passed, 0 failed
  21 passed, 0 failed
  equivalence of nfb_top: equivalent

The scan shift passes all 21 chains, the top's chains 16 to 20 with 757, 757,
757, 758 and 81 flops. The inputs of u_slice0 now arrive later, because they
pass the repeated wires up the channels: ``cfg_wdata[7]`` leaves 0.296 ns of
its 6.192 ns. The earliest input arrival at fast rose from 0.118 to 0.137 ns.

Slack between runs
------------------

The end-of-flow slack of the top's own paths moves with any change of the
placement. With the repeaters as above and length limits from 500 to 1200 um,
one flow run each, the setup WNS at finish came out between +1.06 and +1.49 ns
and the hold WNS between +0.075 and +0.103 ns, on paths that touch no partition
pin. These runs used the constraints of top-07. The limit of 1000 um is the
shortest of them that kept both figures of top-07. The flat setup WNS in shift
mode is now the register read path from ``u_reg_port.access_addr`` to
``u_regs.access_rdata``, a ``set_max_delay`` of one clk period across the
strip. It has +1.464 ns in the flow and +0.971 ns flat, where the 12% more wire
capacitance at slow tells on its long wires. In func mode the same path has
+0.971 ns, behind the partitions' own +0.729 ns.

Antennas
--------

Before global routing each partition input gets an ``sg13g2_antennanp`` on
its stub, and each output's repeater gets one beside it, 492 in all, then
``global_connect`` and legalization. ``check_antennas`` at the routed stage
reports no violation, but it cannot see the partitions' gates. Given the
partition's input pins a gate area of an ``sg13g2_buf_1`` input (0.18 um2) in a
scratch session, it still found none. Given 0.002 um2, it found 10, all on
the stubs into the partitions, so the count does reach those pins.

The stricter copy of the kit's antenna deck from the closing notes ran on the
GDS of the first run, and on top-07's GDS for comparison, each with a
60-minute limit. Neither finished. Both spent 18 minutes deriving layers and
were still in rule Ant.a (poly over field to gate) when stopped. A further copy without Ant.a and
Ant.c, which concern only poly and contacts inside the cells and SRAMs, was
still evaluating the first metal ratio after 43 minutes when its limit ended
it. The deck therefore reported nothing, and the antennas across the
partitions' edges remain unchecked in the GDS.

Not checked: the antenna deck to its end, and crosstalk.
