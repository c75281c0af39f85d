mbist-02: the BIST clock pin on the SRAM branch, and the bound on A_BIST_EN
===========================================================================

Each macro takes its clock from ``A_CLK`` or from ``A_BIST_CLK``, as
``A_BIST_EN`` selects. The wrappers join both pins to one net, so that the
SRAM lead holds whichever way the macro stands. The clock tree stage,
however, took only ``A_CLK`` off the register tree before it built the SRAM
branch.

Failing path
------------

On the first layout of 1.7 the partition's sign-off hold at fast fell to
+0.041 ns (1.6.1: +0.111), on the controller's mask pattern into a bank:

::

   Startpoint: u_mbist.mask_pair[0]$_DFF_PP1_
   Endpoint: u_slice_mem.u_banks.bank[1].u_sram.u_macro
     0.7065 ^ u_mbist.mask_pair[0]$_DFF_PP1_/CLK (sg13g2_sdfrbpq_1)
     1.1527 ^ .../A_BIST_BM[14] (RM_IHPSG13_1P_512x32_c2_bm_bist)
     0.7797 ^ .../A_BIST_CLK, from clkbuf_leaf_106_clk
     0.3178   library hold time
     0.0408   slack (MET)

``A_BIST_CLK`` hung on a leaf of the register tree at 0.78 ns, where
``A_CLK`` of the same macro stood on the SRAM branch 1.3 ns ahead of the
registers at slow. Flat timing of ``nfb_top`` showed the same +0.041 ns in
all four instances, under the flat hold target of +0.05 ns.

Fix
---

The clock tree stage of both levels takes both clock pins of every SRAM
off the register tree and hangs them on the SRAM branch, and the pre-tree
lead of the constraints covers both. The stage records the lead of each pin.

=================================== ============ ============ ============
figure                              partition    ``nfb_top``  derivative
=================================== ============ ============ ============
lead at ``A_CLK``, tree stage       1.255 ns     1.884 ns     1.885 ns
lead at ``A_BIST_CLK``, tree stage  1.255 ns     1.886 ns     1.886 ns
sign-off hold, level, before        +0.041 ns    +0.057 ns
sign-off hold, level, after         +0.116 ns    +0.061 ns    +0.112 ns
flat hold, before                                +0.041 ns
flat hold, after                                 +0.058 ns    +0.053 ns
=================================== ============ ============ ============

The A_BIST_EN bound
-------------------

``A_BIST_EN`` has no timing check in the kit's Liberty. The constraints
bound every path through the pin to one period less the SRAM lead
(``constraints/nfb_slice.sdc`` with 1.8 ns, ``constraints/nfb_top.sdc``
with 2.5 ns, the largest lead that a top's tree has given), with their
reason. Sign-off's effective constraints carry the bound at every level,
and the partition's setup report lists its worst path:

::

   Endpoint: u_slice_mem.u_banks.bank[0].u_sram.u_macro/A_BIST_EN
     4.8670   max_delay
     3.1829   slack (MET)

The tops' reports list the register port's bounded paths ahead of it, so
the bound there was read with OpenROAD on the routed layout with the
flow's extracted wires: ``u_mbist.bist_enable`` to
``u_preamble.g_buffer[0].u_sram.u_macro/A_BIST_EN``, 2.876 ns of 4.167 ns,
slack +1.291 ns at slow, as an internal path endpoint. These figures are
those of the first layout with the fix. The partition was built once more
for its reset pin's buffer, the top for its tie nets and hold margins
(release-1.7), and the release's figures are in its record.
