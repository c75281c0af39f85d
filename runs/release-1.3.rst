release-1.3: power recovery, a new base
=======================================

``make signoff RELEASE=1 THREADS=8`` was run in a clean clone of commit
``8733ed3`` with ``build/`` empty. It built both levels from the RTL to GDS
and their hand-off views, ran ``signoff run ... --release`` on the partition
and then on the top, and ran the project's own checks, 16 with the port comparison against
release 1.2's RTL in place of 1.2's mask check. It took 25 minutes
(``real 24m34.755s``) on 8 threads. Excerpts: ``runs/excerpts/release-1.3-make.txt``,
``runs/excerpts/release-1.3-slice.txt`` and ``runs/excerpts/release-1.3-top.txt``.

::

  PASS signoff_nfb_slice: SIGNOFF PASS nfb_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS signoff_nfb_top: SIGNOFF PASS nfb_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS flat_timing: flat: report in build/flat/flat_timing.rpt, budget table in build/flat/flat_budgets.txt
  PASS port_compare: 15 passed, 0 failed
  PASS spares_nfb_top: 14 passed, 0 failed
  PASS equivalence_nfb_slice: 1 passed, 0 failed
  16 passed, 0 failed

Both ``report.json`` files give ``"release": true`` and ``"verdict":
"PASS"``. Sign-off's ``record`` check passed at both levels against
``runs/signoff.csv``, which ``signoff run ... --record`` had written from the
same layouts in the working build: the final DEFs of both levels are byte for
byte those of the working build. Its ``goals`` check passed at both levels:
the partition draws 7.478 mW against the goal of at most 19.0 mW, and the
chip 39.835 mW against at most 93.7 mW. signoff/pending is empty.

A first run of the same kind on ``02c50b9`` passed 15 of its 16 checks and
stopped in flat timing, whose reader of the partition's budgets met the
reset pin's input delay in the branch of the constraints that synthesis
alone reads (``unparsed delay in constraints/nfb_slice.sdc``). ``8733ed3``
makes the reader skip that branch; the layouts and every other result were
the same.

``make acceptance`` then stopped in the same clone on the pin table's
reader of the same line; ``b56b523`` makes it skip that branch too, and the
acceptance records come from the release's ``build/`` at ``274e83e``.

Every mask is new. The base-layer digests:

=============  ====================================================================
level          ``base_sha256``, release 1.3
=============  ====================================================================
``nfb_slice``  ``481c7d996af7a68e56fab43a91c7606a15c8b88d28318243e740d2a9d7f79a73``
``nfb_top``    ``52217bce5bafb968f15a73be8151c415db6f14d089a9fb6f989d48059024bef0``
=============  ====================================================================

Power
-----

The workload is 1.2's: the bench's ``workload`` run, seed 1, with no power
window, 578,453 ns of simulation at 7.692 ns, 1,712 cycles a data symbol.
The energy of a symbol is the power times 1,712 cycles of 7.692 ns.

=======================================  ==============  ==============  ==========
figure                                   release-1.2     release-1.3     change
=======================================  ==============  ==============  ==========
chip power (``nfb_top``'s ``power_mw``)  110.287 mW      39.835 mW       -63.9%
partition power                          22.349 mW       7.478 mW        -66.5%
top's own logic and SRAMs                20.890 mW       9.921 mW        -52.5%
chip energy per data symbol              1,452 nJ        524.6 nJ        -63.9%
partition energy per data symbol         294.3 nJ        98.5 nJ         -66.5%
=======================================  ==============  ==============  ==========

Each measure was measured on its own routed layouts by sign-off's power
check, so the saving splits as follows (the chip as the top's own power
plus four partitions):

==============================================  ===========  ===========  ===========  ======================
step                                            partition    top's own    chip         record
==============================================  ===========  ===========  ===========  ======================
release 1.2                                     22.349       20.890       110.29       power-01
P1 clock gates from the RTL's enables           11.672       13.128       59.82        power-02
P3 tree of buf_4 and buf_8; clock pin buffer    11.193       12.723       57.50        power-03
and reset tree at the top
P2 register enables                             7.478        10.503       40.42        power-04
release 1.3 (P2 partition inside the top)       7.478        9.921        39.83        this run
==============================================  ===========  ===========  ===========  ======================

By group (``scripts/power_breakdown.py`` on this run, which adds up to
sign-off's figure at both levels):

==================================  ================  ================
group (mW)                          partition         top's own
==================================  ================  ================
SRAM macros                         0.834             0.499
clock tree cells                    2.644             3.420
clock gates                         0.949             0.910
register clock pins                 1.471             2.198
register internal and output        0.944             1.617
combinational and other cells       0.632             1.272
leakage                             0.005             0.006
==================================  ================  ================

The partition has 416 clock gates, open on 5.3% of the cycles on average,
and 121 of its 3,220 registers on the free clock; the top 358 gates (13.4%)
and 120 of 3,123. The SRAMs are accessed as in 1.2, so their counted access
energy is unchanged (runs/power-01).

Release 1.2 against 1.3
-----------------------

=============================================  ======================  ======================
figure                                         release-1.2             release-1.3
=============================================  ======================  ======================
partition setup / hold slack                   +0.448 / +0.113 ns      +0.532 / +0.107 ns
top setup / hold slack                         +0.838 / +0.099 ns      +0.625 / +0.105 ns
top's worst path                               register to register    ``u_l1_skid`` to the
                                                                       preamble SRAM's enable
top's worst recovery (core reset), slow        +0.414 ns in the        +3.036 ns
                                               respin of 1.2
flat setup (func, slow) / hold (fast)          +0.837 / +0.095 ns      +0.624 / +0.056 ns
shift-mode setup, partition / top              +4.647 / +1.539 ns      +5.143 / +1.138 ns
partition budgets, four instances              384 of 384              384 of 384
earliest partition input (limit 0.3 ns)        0.402 ns                0.416 ns
BICM inputs / IFFT outputs (func, slow)        +1.062 / +1.551 ns      +0.807 / +1.971 ns
register port in / out                         +18.896 / +20.996 ns    +19.397 / +21.176 ns
symbol time (bound 1,720)                      1,712 cycles            1,712 cycles
request latency, empty queue / worst           8 / 10 cycles           8 / 10 cycles
synthesized cells, partition / top             16,957 / 13,560         13,113 / 10,596
placed cells, partition / top                  20,066 / 19,234         16,420 / 16,240
cell area (sign-off), partition / top          358,422 / 350,869 um2   339,327 / 335,849 um2
spare groups, partition / top                  46 / 48                 46 / 52
spare area share, partition / top              2.0% / 2.1%             2.1% / 2.4%
farthest logic from a spare group              107 / 133 um, 206 um    108 / 136 um, none
                                               in the pocket           beyond
top ``clk`` / ``reg_clk`` pin, slow Liberty    53 / 9.0 fF             9.8 / 9.4 fF
static drop, partition VDD / VSS               0.05% / 0.05%           0.03% / 0.02%
static drop, top VDD / VSS                     0.08% / 0.13%           0.07% / 0.07%
mutants, partition general / control           26 of 30, 17 of 20      27 of 30, 18 of 20
mutants, top general / control                 27 of 30, 17 of 20      27 of 30, 18 of 20
=============================================  ======================  ======================

The top's worst setup path is now register to SRAM, and its worst recovery
check, the synchronized core reset to a skid register, has 3.0 ns to spare
through the new reset tree, where the respin of 1.2 had 0.414 ns through a
chain of 40 small buffers. The partition's survivors are the five of 1.2
(runs/release-1.2), renumbered: bit 13 of the short-symbol counter, the
packetizer's PLP field, ``request_first`` without reset, the frame
interleaver's ``active`` and the time interleaver's ``fetch_valid`` without
reset. No new survivor came with the register enables.

What else was run
-----------------

CI's checks (``.ci/run`` with an empty ``HOME``) passed 23 of 23 from a clean
clone of ``274e83e`` in 12 minutes (``real 11m46.782s``): the model, the
benches and mutant draws of both levels, the layouts of both levels from
the RTL through detailed routing and their gates, early sign-off, floorplan,
spare, equivalence and scan checks, the directed runs, the port comparison
and the SRAM counts. The 1.1 base and its metal-only change are no longer
in CI.

The testbench is locked as release 1.2 has it, and ``signoff lock`` passes
on this commit. The same command in clean clones of the earlier releases
gives::

  8bfaf72 (1.0): LOCK FAIL, 3 of 8 locked files changed: tb/models/sg13g2_tiehi.v, tb/models/sg13g2_tielo.v, tb/nfb_tb.sv
  bc0be4e (1.1): LOCK FAIL, 1 of 8 locked files changed: tb/nfb_tb.sv
  d911020 (1.2): LOCK PASS

so sign-off of 1.0 and 1.1 from their own commits now fails its ``lock``
check, whose benches came before the locked one.

The interface specification says that the revision byte names the register
function; 1.3 changes none, so ``ID`` still reads 0x4E464202 and the
revision ties give 0x02 (spare check).

The project's stricter antenna deck (``make antenna-edges BLOCK=nfb_top
BUILD=build/nfb_top THREADS=4``, runs/antenna-02) was run on the top's GDS of
the working build, whose final DEFs equal this run's, with the partition's
final DEF for the nets inside the instances: 0 violation markers, in 553 s.

Not run in this release: sign-off's extra DRC rules and density, which it
leaves out of a release of over 10,000 cells.
