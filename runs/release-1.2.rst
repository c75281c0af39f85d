release-1.2: STATUS[3] STALL_SEEN on metal, the 1.1 base unchanged
===================================================================

``make signoff RELEASE=1 THREADS=8`` was run in a clean clone of commit
``d911020`` with ``build/`` empty. It took release 1.1's sources out of the
repository's history (commit ``bc0be4e``) into ``build/base-1.1/src`` and
built both levels there with 1.1's own make file, took the partition from
that build as it is, signed it off, checked the 1.1 top's base-layer digest,
applied the metal-only change (runs/eco-1.2), synthesized the new RTL as the
reference netlist, built the top's hand-off views, signed off the changed top
and ran the project's own checks, now 16 with the mask check and the directed
runs. It took 23 minutes (``real 22m48.252s``) on 8 threads. Excerpts:
``runs/excerpts/release-1.2-make.txt``, ``runs/excerpts/release-1.2-slice.txt``
and ``runs/excerpts/release-1.2-top.txt``.

::

  PASS signoff_nfb_slice: SIGNOFF PASS nfb_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS masks: 1 passed, 0 failed
  PASS signoff_nfb_top: SIGNOFF PASS nfb_top_eco: 32 passed; not applicable: rebuilt, faults
  PASS scan_nfb_top: 21 passed, 0 failed
  PASS directed: 5 passed, 0 failed
  PASS spares_nfb_top: 14 passed, 0 failed
  16 passed, 0 failed

Both ``report.json`` files give ``"release": true`` and ``"verdict":
"PASS"``. Sign-off's ``record`` check passed at both levels against
``runs/signoff.csv``; the changed top's rows were written by ``signoff run
signoff/nfb_top_eco.toml --only ... --record`` in the working build at the
same layout. signoff/pending is empty.

The final DEFs of both levels are byte for byte those of the working build
that runs/eco-1.2 describes, and the base-layer digests are release 1.1's:

=============  ====================================================================
level          ``base_sha256``, release 1.1 and release 1.2
=============  ====================================================================
``nfb_slice``  ``84421dda87e7752c85f179c3d97695782ad7e04c89f59f208e7b6cd1b1eeae2c``
``nfb_top``    ``417d685d391f996facc5906fc10834e5adb17e218b79bf276901aa0004cd1cb1``
=============  ====================================================================

The top's digest was also taken from the start before the patch, and equal.
The mask check found Metal1, Via1, Metal2, Via2 and Metal3 changed on the top
(and the Metal2 fill, 4 shapes fewer), every other layer unchanged.
Sign-off's ``frozen`` check on the top passed 16 of 16 items, with
``cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=27`` and one allowed change of the clock tree, the new sink.
``equiv`` proved the changed netlist equal to the new RTL's synthesis (3,115
of 3,115 registers), ``rtl`` to the new RTL (3,077 of 3,121 registers
proved, 44 on random cycles as in 1.1), with no new exception.

Flat timing across both levels on sign-off's parasitics of the changed top
met every mode and corner, and 384 of 384 partition budget comparisons in
all four instances (``doc/acceptance/flat_timing.txt``).

Release 1.1 against 1.2
-----------------------

=============================================  ======================  ======================
figure                                         release-1.1             release-1.2
=============================================  ======================  ======================
partition                                      signed off              the same GDS, signed off
partition setup / hold slack                   +0.448 / +0.113 ns      +0.448 / +0.113 ns
top setup / hold slack                         +0.838 / +0.099 ns      +0.838 / +0.099 ns
flat setup (func, slow) / hold (fast)          +0.837 / +0.095 ns      +0.837 / +0.095 ns
flat hold at slow                              +0.309 ns               +0.282 ns
shift-mode setup, top                          +1.539 ns               +1.538 ns
partition budget comparisons, four instances   384 of 384              384 of 384
earliest partition input (limit 0.3 ns)        0.402 ns                0.402 ns
power on the workload, top                     110.3 mW                110.3 mW
static drop top, VDD / VSS                     0.08% / 0.13%           0.08% / 0.13%
top wire length                                1,911,700 um            1,913,251 um
top cells placed                               19,234                  19,234
spares used, top                               none                    9 of 528, in 3 of 48 groups 
reference netlist cells (top synthesis)        13,505                  13,560
``ID``                                         0x4E464201              0x4E464202
mutants at a release, top                      27 of 30, 17 of 20      27 of 30, 17 of 20
mutants at a release, partition                26 of 30, 17 of 20      26 of 30, 17 of 20
=============================================  ======================  ======================

The flat hold at the slow corner fell by 27 ps on a path into the read data
registers' scan inputs (``u_merge.tag_delay[3][1]`` to ``access_rdata[14]``).
The clock leaf that gained the new flop also feeds the read data registers'
clock gate, and its branch of 67 um and the flop's pin delay that gate: the
flow's timing at slow puts the gated clock at ``access_rdata[14]`` 0.15 ns
later than in 1.1 (2.23 against 2.08 ns). The fast corner, which binds hold,
is unchanged at its worst path.

Stricter antenna deck
---------------------

``make antenna-edges BLOCK=nfb_top BUILD=build/nfb_top_eco THREADS=8`` ran
on the changed top's GDS of this run, with the partition's final DEF for the
nets inside the four instances, as antenna-02-release ran it::

  antenna: deck finished in 600 s
  antenna: 0 violation markers in .../build/nfb_top_eco/antenna_edges/antenna.lyrdb
  antenna: 1 passed, 0 failed

The branch of ``_01332_``, 232 um of Metal3 to a spare's input, breaks no
rule once it is part of its net, as sign-off's own antenna check also found.

CI
--

CI's checks now build the 1.1 base, the change and its checks too (mask,
spare, scan and equivalence of the changed top), beside the build of every
level from the new RTL. A first CI run on ``d911020`` failed the eight top
checks of that new build: placement stopped, since timing-driven placement
had left an inverter on ``scan_out[2]`` where the top's placement expects a
buffer. ``dd74012`` gives such a port a buffer of its own behind that cell.
The release's layouts don't pass through that step, since the top of 1.2 is
1.1's. CI (``.ci/run`` with an empty ``HOME``) then passed 28 of 28 from a
clean clone of ``dd74012`` in 17 minutes, the 1.1 base, the change and its
mask, spare, scan and equivalence checks among them, and again 28 of 28 from
a clean clone of ``01c30cf``, the last commit that touched a script, in 18
minutes.
