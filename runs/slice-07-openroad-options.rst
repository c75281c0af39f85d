slice-07-openroad-options: the flow on OpenROAD's options
=========================================================

This run rebuilt the slice (RTL commit f33355f) after the flow scripts were
brought back to OpenROAD's own commands and options, and held it to the same
sign-off checks as slice-06-grid.

Cause
-----

Three steps used the router's extensions: extraction handed to the timer by
``extract_parasitics -for_timing``, the clock delay buffers placed and named by
``insert_buffer -location -buffer_name``, and the tree's skew bound
``clock_tree_synthesis -max_skew``. OpenROAD takes none of these options, so
the scripts would not run in it.

Fix
---

Extracted wires now reach the timer through ``write_spef`` and ``read_spef``,
the delay buffers ahead of the register tree are built in the database, and
the skew bound comes from the tool layer's hook (``tools/hooks.tcl``), which
only the router's runs source.

==============================  ==========  ==========
figure                          slice-06    slice-07
==============================  ==========  ==========
flow WNS, finish (ns)           +0.437      +0.443
flow hold, finish (ns)          +0.125      +0.123
SRAM clock lead (ns)            0.507       0.528
port register spread (ns)       0.022       0.022
sign-off setup slack (ns)       +0.504      +0.499
sign-off hold slack (ns)        +0.144      +0.138
router violations               0           0
shift mode setup / hold (ns)    +5.380 /    +5.445 /
                                +0.125      +0.123
==============================  ==========  ==========

Sign-off passed slack, electrical, clocks, placement, grid, macros, antenna,
routing, DRC and LVS again. Not checked: sign-off's drop and power, and the
RTL, netlist and equivalence checks.
