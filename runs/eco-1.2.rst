eco-1.2: STATUS[3] STALL_SEEN and revision 0x02 on the metal of release 1.1
============================================================================

Release 1.2 changes the top of release 1.1 on Metal1 to Metal3 and their
vias only. The partition and its GDS are 1.1's. The figures below come from
the working build at commit ``d911020`` (``make base``, ``make
partition-base``, ``make handoff BLOCK=nfb_top BUILD=build/nfb_top_eco``,
then ``signoff run signoff/nfb_top_eco.toml``). The clean-clone run of
runs/release-1.2 gave the same final DEFs byte for byte and the same
sign-off figures.

The change
----------

``OUT_STALLS`` saturates at 2^32 - 1 and only reset clears it, so once it has
saturated (33 s of stall at 130 MHz) the host can no longer see whether
stalls go on, and before that it must read the counter twice to see any.
``STATUS[3]`` STALL_SEEN now records them (*Nitratine-FB interface*, section
Top register map): set in every ``clk`` cycle with ``ifft_valid`` = 1 and
``ifft_ready`` = 0, cleared by a write of 1 to ``STATUS[3]``, a stall in the
same cycle winning. ``ID`` reads 0x4E464202. Only the top's RTL changed
(``rtl/top/nfb_top_regs.sv`` and the stall term in ``rtl/top/nfb_top.sv``).

The five directed runs of the bench (``make directed``) fail on 1.1's RTL
and pass on the new one::

  FAIL  stall_seen_hold: BENCH FAIL test=stall_seen_hold cycle 350: STATUS 0x00000006: STALL_SEEN reads 0 after one stall cycle, expected 1
  FAIL  revision: BENCH FAIL test=revision cycle 79: register ID (0x000) reads 0x4e464201, expected 0x4e464202
  0 passed, 5 failed                      (1.1's RTL, same bench)
  5 passed, 0 failed                      (new RTL)

Sign-off's bench check takes at most 12 runs, so its list holds the eleven
runs of 1.1 and ``stall_seen``, which runs the five cases in turn.

The patch
---------

``make finish BLOCK=nfb_top BUILD=build/nfb_top_eco`` first merges the GDS of
the 1.1 top's final DEF and compares its base-layer digest with the release
1.1 record. On the final DEF of release 1.0 it stopped there::

  metal-only change: stopped, the start's base layers are not release 1.1's
  base_sha256 3966115293e869fa0454032a93f137673ab2ae3b90ae89fd66b88caff7b296a0

On the 1.1 top it found ``417d685d...`` and went on. The logic comes from nine
spares in three groups and from the revision's tie twins. Every net that the
synthesis of the new RTL uses was found in the 1.1 netlist by comparing the
functions of nets over the same registers, so that the patch joins existing
decode terms:

======  ====================  =================  ===========================================  =============
group   instance              place (um)         joins                                        distance
======  ====================  =================  ===========================================  =============
20      ``spare_20_nor2_2``   (3106.1, 104.0)    top write and address 0x002, both inverted   16 to 51 um
                                                 (``net3085``, ``_01077_``)
20      ``spare_20_nand2_2``  (3103.2, 104.0)    ``reg_wdata[3]`` register                    121 to 132 um
4       ``spare_4_a21o_2``    (2976.5, 130.4)    the stall term ``_01818_``, the clear and    98 to 119 um
                                                 the flag: next state
23      ``spare_23_mux2_2``   (2878.3, 111.5)    scan enable ``net3735``, chain from          40 to 88 um
                                                 ``access_rdata[21]``
23      ``spare_23_dfrbp_1``  (2886.0, 107.7)    clock leaf ``clknet_leaf_8_clk``, reset      48 to 86 um
                                                 ``net3837``: the flag
23      ``spare_23_a21o_2``   (2882.9, 115.3)    read data bit 3 with the STATUS read         53 to 240 um
                                                 select ``_01332_``
23      ``spare_23_buf_2``,   (2877.8, 115.3)    scan path from the flag to                   78 um
        ``_nand2_2``,         (2891.0, 111.5)    ``access_rdata[3]``
        ``_inv_2``            (2875.7, 115.3)
======  ====================  =================  ===========================================  =============

Group 20 sits beside the register block's address decode, 45 um from it.
Group 23 is the group nearest the read data registers, whose chain the flag
joins, and nearest the clock leaf. Group 4 lies between the two and the stall
term. The revision's bits 0 and 1 swap their tie twins (``eco_swap_drivers``).

The flag's clock comes from ``clknet_leaf_8_clk``, which feeds the read data
registers' clock gate. The leaves of the flops around it hold eight sinks,
the fanout limit, and only the clock gates' leaves had room. That clock
arrives 0.28 ns before the gated read data registers at the fast corner, and
the flag's scan path first had +0.091 ns of hold against 1.1's worst of
+0.099 ns. Three spares of group 23 (buffer, NAND with its inputs joined,
inverter) now delay it, and the top's worst hold is 1.1's path and figure
again. The leaf also feeds that clock gate, and its new branch delays the
gated clock of the read data registers by 0.15 ns at slow, which costs hold
on paths into them at the slow corner (27 ps in flat timing) and none at the
fast corner. A first version took the group's tie-high for the NAND, which
sign-off then counted as an added cell, since the tie had no connection at
the start.

28 nets are touched: 9 new, 8 that only gain pins, 11 that lose a pin (five
of the spares' tie nets, the four tie twins' nets, ``access_rdata[21]`` and
``_01313_``). The 8 that only gain pins keep their wires and get a branch to
the nearest wire segment of a micron or more. All 18,929 other nets are held
as fixed shapes while the router works, and their DEF text is the start's.
The router added 25.7 um on Metal1 (pin access), 744.9 um on Metal2 and
1,162.0 um on Metal3, and 4 Metal2 fill shapes within 1 um of new wires were
taken out.

A first routing rerouted every touched net whole. The clock leaf then lost its
Metal4 jumper, and Via3 and Metal4 changed, which the mask check failed::

  FAIL  Via3 (49/0) changed, outside Metal1,Metal2,Metal3,Via1,Via2
  FAIL  Metal4 (50/0) changed, outside Metal1,Metal2,Metal3,Via1,Via2

The branch routing fixed that. A branch that first ended on a pin-access patch
left ``net3735`` partly extracted in sign-off's parasitics check, so taps are
now wire segments.

Masks
-----

``make check-masks`` digests every layer of the start's and the new GDS
through the hierarchy (``scripts/base_layers.py``). Base layers, 1.1 and
1.2: ``417d685d391f996facc5906fc10834e5adb17e218b79bf276901aa0004cd1cb1``.

===========  ===================  ==========
layer        GDS layer/datatype   1.2
===========  ===================  ==========
Metal1       8/0                  changed
Via1         19/0                 changed
Metal2       10/0, fill 10/22     changed
Via2         29/0                 changed
Metal3       30/0                 changed
Metal3 fill  30/22                unchanged
Via3 to      49/0 to 134/22       unchanged
TopMetal2
base layers  all others           unchanged
===========  ===================  ==========

No layer above Metal3 changed.

Sign-off of the changed top
---------------------------

``signoff run signoff/nfb_top_eco.toml`` with ``[frozen]`` on the 1.1 top's
final DEF, keeping base layers, placement, ports, pins, pin order, outline
and the clock tree, and holding every layer from Via3 up. Its one exception
is the new clock sink, ``spare_23_dfrbp_1``. Sign-off's figures::

  PASS  frozen       16 of 16 items passed
        note: clock_tree: frozen.except allows 1 changes
  cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=27

``equiv`` compared the patched netlist with the new RTL's synthesis (3,115 of
3,115 registers proved) and ``rtl`` with the new RTL, with no new exception.

=======================================  ================  ================
figure                                   1.1 top           1.2 top
=======================================  ================  ================
setup slack, func, slow                  +0.838 ns         +0.838 ns
hold slack, fast (func and shift)        +0.099 ns         +0.099 ns
power on the workload                    110.3 mW          110.3 mW
static drop VDD / VSS                    0.08% / 0.13%     0.08% / 0.13%
wire length                              1,911,700 um      1,913,250 um
``ID``                                   0x4E464201        0x4E464202
=======================================  ================  ================

The flow's own timing of the changed database (its extraction, both corners
loaded) gives the new paths: hold +0.12 ns on the flag's scan path and
+0.13 ns on ``access_rdata[3]``'s data pin at the fast corner, setup
+2.56 ns into the flag and +1.62 ns into ``access_rdata[3]`` at the slow
corner.

.. image:: ../doc/images/eco-1.2.png
   :alt: The change's region, 350 x 180 um at the top's south edge, with only
         the touched nets' wires, Metal2 running north and Metal3 east

The picture, ``doc/images/eco-1.2.png`` from ``make eco-picture``, shows the
region from x = 2,810 to 3,160 um and y = 0 to 180 um with every other net's
wires left out.
