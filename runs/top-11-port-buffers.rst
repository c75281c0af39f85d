top-11-port-buffers: a buffer beside every port of the top
==========================================================

The top's ports were buffered by ``buffer_ports``, but nothing held the
buffers at the pins. On the layout of signoff-06 the placer had put 61 output
buffers more than 50 um from their pins, the IFFT outputs up to 1.5 mm up the
channel between ``u_slice2`` and ``u_slice3``, and setup repair had hung
repeaters and hold repair delay cells straight on the input nets, one up to
1.5 mm from its pin. ``scan_mode`` had no buffer at all, since
``buffer_ports`` leaves a port under case analysis alone. handoff-02 listed
the consequence for the level above: the top's Liberty carried up to 0.29 pF
on a pin and output transitions near 1 ns, and its arcs were right only for
a timer that adds the pin's own capacitance to the load.

Check first
-----------

The top's floorplan check (``scripts/check_floorplan_top.tcl``) has a new
item, ``port_buffers``: every port but ``clk`` and ``reg_clk`` must meet one
cell, a buffer, within 25 um of its pin (centre to centre, Manhattan). Unused
inputs are counted and shown. On the layout of signoff-06 it failed::

  check: port_buffers FAIL  30 ports meet one buffer within 1541.85 um (at most 25.0), 3 inputs unused {bicm_l1_cell[12]} {bicm_l1_cell[13]} {bicm_l1_cell[14]}; wrong 234: {bicm_cell[0] meets sg13g2_dlygate4sd3_1} ...

Fix
---

``flow/nfb_top/place.tcl``, after the partitions' pin repeaters are placed,
takes every port but the clocks. An input keeps the buffer that
``buffer_ports`` gave it, or gets an ``sg13g2_buf_4`` ahead of all its loads
where it has none (``scan_mode``, and ``scan_in[0]`` that joined a
partition's pin repeater directly). An output must be driven by one buffer,
or the stage stops. The buffer is moved to the point inside the rows nearest
the pin on a 6 um grid (``beside_pin`` in ``flow/nfb_top/setup.tcl``), the
port net is held, the buffer is fixed after legalization, and the wire behind
it joins the long wires that the placement repeats, as the partitions' stubs
do.

The first build stopped at ``scan_in[0]``, whose load was a held partition
repeater; the hold is lifted while the new buffer takes the loads. The second
put the buffers of the south pins between the two preamble SRAMs,
``scan_in[0]`` to ``scan_in[9]`` among them, 204 um from their pins: the pin placement kept the
south pins off the SRAMs but not off their 10 um halos, where no row stands,
so those pins sat between two preamble SRAMs and their buffers above them.
``flow/nfb_top/floorplan.tcl`` now excludes the halos from the south pins'
range too, which moved those pins along the south edge.

Results
-------

Both builds from the same partition. "Before" is the clean clone of
signoff-06 (commit ``f8689c5``), "after" the clean clone of commit
``acbae88`` (signoff-07, excerpts in ``runs/excerpts/*-07.txt``). Port
slews and pin capacitances were read from the hand-off views at slow
(netlist, SPEF, func SDC and the Liberty written from them).

=========================================  ===============  ===============
figure                                     before           after
=========================================  ===============  ===============
``port_buffers`` item                      FAIL, 234        pass, 264 ports
                                           ports wrong      within 20.4 um
farthest cell on a port net                1,541.8 um       20.4 um
worst output transition, slow              0.998 ns         0.119 ns
outputs over 0.3 ns transition             55 of 110        0 of 110
largest input pin capacitance, Liberty     274 fF           7.4 fF
(clocks aside)                             (bicm_cell[63])  (bicm_cell[50])
largest output pin capacitance, Liberty    293 fF           4.5 fF
wire repeaters added in placement          254              294
setup WNS, flow finish (ns)                +1.188           +0.945
hold WNS, flow finish (ns)                 +0.098           +0.100
cell area, flow finish (um2)               5,493,334        5,494,450
router violations                          0                0
sign-off setup slack, top (ns)             +0.958           +0.973
sign-off hold slack, top (ns)              +0.098           +0.099
sign-off power on the workload (mW)        109.6            110.0
sign-off static drop, top (worst rail)     0.113% (VDD)     0.324% (VSS)
flat setup WNS, func slow (ns)             +0.817           +0.722
flat hold WNS, fast (ns)                   +0.067           +0.061
flat check items                           402 / 0 fail     402 / 0 fail
=========================================  ===============  ===============

The flat setup WNS now lies on the top's ``u_l1_edge_skid.in_ready`` to the
``bicm_l1_ready`` output, against the top's 2.7 ns output budget. As in
signoff-06, flat timing counts that budget from the mean clock arrival over
all registers, partitions' included, which lies about 0.2 ns before the
top's own at slow, so the flat figure is lower than the top's own sign-off
(+0.973 ns). Inside the partitions the flat figures did not move (+0.819 ns
setup, +0.417 ns hold at slow).

The top's static drop rose from 0.113% to 0.324% of 1.2 V on ``VSS``
(3.9 mV; ``VDD`` 0.10%), within the top's 1.0% share. Every node over 2 mV
(552 of them in ``VSS.voltage.csv``) lies in the row just under the notch's
south edge (y = 1243.3 to 1243.6 um, x = 1,973 to 3,979 um), where the IFFT
output buffers now stand at the mouth of the channel between ``u_slice2`` and
``u_slice3``. Before, that row held fillers and a few repeaters and drew
little; its ``VSS`` rail is the least fed of the grid.

What is still open
------------------

- The row under the notch's south edge carries the worst drop of the top
  (above); its rail could be strapped like the others if the IFFT buffers
  grow.

- ``reg_clk``'s pin carries 106 fF in the top's Liberty: its tree's root is
  not placed at the pin as ``clk``'s is. The register port's clock is
  25 MHz, and nothing failed, but the level above drives that wire.
- The antenna deck across the partitions' edges (antenna-01) was not run on
  the new layout; sign-off's antenna check passed.
