top-06-openroad-options: the top's flow on OpenROAD's options
=============================================================

Both levels were rebuilt (RTL commit 1229232) after the top's clock tree and
ECO scripts were brought to the options the partition's scripts use, and after
the scan stitch was shared between the levels.

Cause
-----

The top's ``cts.tcl`` bounded the tree's skew by ``clock_tree_synthesis
-max_skew`` and placed its clock delay buffers by ``insert_buffer -location
-buffer_name``, and its ``eco.tcl`` handed the extraction to the timer by
``extract_parasitics -for_timing``. Only the router takes these options. The
top's ``place.tcl`` also held its own copy of the scan stitch, because the
shared one numbered its chains from 0 and took every scan flop.

Fix
---

The skew bound now comes from ``cts_options`` of the tool hook, the delay
buffers are built by ``insert_buffer_before`` and the ECO extracts by
``extract_for_timing``, as at the partition. ``scan_stitch`` takes a list of
flops, a chain count and the first chain, and writes its links to an open
file. The partition calls it once for chains 0 to 3, the top twice, for its
clk flops (chains 16 to 19) and its reg_clk flops (chain 20), with the counts
in ``flow/nfb_top/setup.tcl``.

The "before" column is the old scripts run on the same RTL and the same
partition abstract, just ahead of the change.

==============================  ==========  ==========  ==========  ==========
figure                          slice       slice       top         top
                                before      after       before      after
==============================  ==========  ==========  ==========  ==========
setup WNS, finish (ns)          +0.443      +0.443      +1.180      +1.180
setup TNS, finish (ns)          0.000       0.000       0.000       0.000
hold WNS, finish (ns)           +0.123      +0.123      +0.097      +0.097
setup WNS, placement (ns)       +0.402      +0.402      +0.365      +0.365
SRAM clock lead (ns)            0.528       0.528       1.247       1.247
port register spread (ns)       0.022       0.022       0.026       0.026
router violations               0           0           0           0
scan flops on chains            3208        3208        3110        3110
==============================  ==========  ==========  ==========  ==========

Every stage summary of both levels is the same as before, and so are both
chain lists (``reports/place/scan_chains.txt``). The partition's final
database came out identical, so its abstract was not written again.

::

  stage finish: cell_area_um2 749931 utilization_pct 64.9 instances 54607 setup_wns_ns 0.443 setup_tns_ns 0.000 hold_wns_ns 0.123 ...
  stage finish: cell_area_um2 5477177 utilization_pct 62.5 instances 63437 setup_wns_ns 1.180 setup_tns_ns 0.000 hold_wns_ns 0.097 ...

Not exercised: the top's SRAM branch leads by 1.247 ns, above the 0.5 ns
target, so no clock delay buffer was inserted and the new buffer code ran only
at the partition. The ECO found no negative slack and repaired nothing. No
sign-off check was run on this layout.
