# Nitratine-FB

Nitratine-FB is the DVB-C2 data-slice frame builder of a cable headend
modulator, in IHP SG13G2 at 130 MHz. It builds the frequency-domain frames of
one 8 MHz C2 signal with a 4K FFT. The top level, `nfb_top`, holds four
instances of one hardened partition, `nfb_slice`, each of which builds one
data slice of up to 840 carriers through a BICM intake, FECFrame packetizer,
in-place time interleaver, frequency interleaver and mapper over five
512x32 SRAMs. The top places the slices and the scattered, continual and
preamble pilots on the 3,408-carrier raster, builds the preamble from L1
part 2 cells, merges everything into two carriers a cycle for the IFFT
neighbour, and holds the register port. The die is an L around the IFFT
neighbour.

**Release 1.2** is commit `d911020`. It is release 1.1 with one change
on metal: `STATUS[3]` STALL_SEEN, a flag that every stalled output cycle
sets and a write of 1 clears, so that the host sees stalls after
`OUT_STALLS` has saturated, and revision 0x02 (`ID` reads 0x4E464202). The
partition and its GDS are 1.1's, and the top's base layers are unchanged:
the patch connects nine spare cells of three groups and swaps two revision
tie pairs, and changes only Metal1, Via1, Metal2, Via2 and Metal3
(runs/eco-1.2). From a clean clone of it, `make signoff RELEASE=1` rebuilt
release 1.1 from its own commit, checked the 1.1 top's base-layer digest,
applied the patch and signed off both levels with the release bars
(runs/release-1.2). Every figure below comes from that run unless the table
names another. What stays open is listed under "Open" below.

To build release 1.1 alone, run `make base`: it takes the sources of
commit `bc0be4e` out of the repository's history into `build/base-1.1/src`
and builds both levels there, or check out `bc0be4e` in a clean clone and run
`make signoff RELEASE=1`. Release 1.0 is commit `8bfaf72`, built the same
way. No tag is kept; releases are named by their commits.

A full rebuild from the new RTL, a re-spin of every mask, still runs:
`make signoff-respin RELEASE=1` from a clean clone gave SIGNOFF PASS at both
levels once the top's recorded figures were renewed for its new layout, and
the project's own checks passed. Its top meets setup by +0.414 ns (a reset
recovery check) and hold by +0.090 ns, against release 1.2's +0.838 and
+0.099 ns (runs/respin-1.2).

Release 1.1 brought, since release 1.0 (runs/release-1.1):

- Both levels carry spare cells for metal-only fixes: 46 groups of nine kit
  cells in the partition and 48 in the top, about 2% of each level's cell
  area, checked by `make check-spares` (`doc/plan.rst`, section Spare
  cells).
- The revision byte of the ID register comes from a tie-high and tie-low
  pair a bit, so that it can change on metal alone, as release 1.2 did.
- `reg_clk` drives its tree through one buffer beside its pin.
- Synthesis, layout and flat timing read the Liberty that sign-off reads, and
  the routed stages time on sign-off's kind of extraction, so that the
  flow's routed slack and sign-off's agree within 50 ps on each level's
  worst path.
- The top's worst static drop on VSS fell from 0.32% to 0.13% (top-12-vss-drop).
- `make handoff` writes a digest of each GDS's base layers and of every
  layer, the way to show that a rebuilt database is the released one and
  which masks a change touched (`doc/integration.rst`, section Metal-only
  changes).

![The top level after routing: the strip with its three SRAMs along the
south edge, u_slice1 to u_slice3 above it, u_slice0 in the upper arm of the
L, and the IFFT neighbour's notch to the north-east](doc/images/nfb_top.png)

The partition's picture, with its supply grid, and the other acceptance
records (flat timing, port budgets in all four instances, the partition's
pins and budgets since RTL freeze, the views' checksums) are in
`doc/acceptance.rst`.

## Targets and results

Run release-1.2, commit `d911020`, unless named otherwise. The partition's
figures are release 1.1's layout, signed off again in release-1.2.

| target | limit | measured | run |
|---|---|---|---|
| main clock `clk` at the slow corner, 5% OCV, 230 ps uncertainty | 7.692 ns, setup slack >= 0 | partition +0.448 ns, top +0.838 ns, flat across both levels +0.837 ns | release-1.2 |
| hold at the fast corner, 50 ps uncertainty | slack >= 0 | partition +0.113 ns, top +0.099 ns, flat +0.095 ns | release-1.2 |
| register-port clock `reg_clk`, 25 MHz, asynchronous | slack >= 0 | setup +18.896 ns (from `reg_req`), hold +0.099 ns (`reg_wdata[22]`) | release-1.2 (top, sign-off's timing tables) |
| scan shift mode, 25 MHz | slack >= 0 | setup: partition +4.647 ns, top +1.539 ns, flat +1.539 ns; hold as in func | release-1.2 |
| port delays: BICM inputs 3.4 ns, IFFT outputs 2.7 ns, register port 18 ns | slack >= 0 | BICM +1.062 ns (`bicm_cell`), IFFT +1.551 ns (`ifft_iq`), register port +18.896 ns in, +20.996 ns out | release-1.2 (top, func at slow) |
| partition port budgets in all four instances, late and early, every mode and corner | inputs in 0.3 to 6.192 ns, outputs within 1.5 ns | 384 of 384 comparisons met; earliest input 0.402 ns (`scan_in`, `u_slice3`) | release-1.2, `doc/acceptance/flat_timing.txt` |
| symbol time at P = 2 | at most 3,408 / 2 + 16 = 1,720 cycles | 1,712 cycles | release-1.2 (bench `workload`) |
| carrier request to output | at most 11 cycles | 8 with an empty queue, 10 at worst over the runs | release-1.2 (bench) |
| static IR drop, per rail | 2.5% a rail: 1.5% partition, 1.0% top | partition VDD 0.05%, VSS 0.05%; top VDD 0.08%, VSS 0.13% | release-1.2 |
| area of a partition | estimate 1.25 mm2 | 1.175 mm2 (1,300 x 904 um) | release-1.2 |
| total area | estimate 6.4 mm2, at most 7 mm2 | L of 6.238 mm2; bounding box 8.772 mm2 | release-1.2 (top floorplan check) |
| starting utilization | 63% partition, 62% top | 63.0% and 62.3% at the floorplan; the top's strip 62.1% at finish without spares, 63.4% with them | release-1.1 floorplan stages, release-1.2 top floorplan check |
| channels between partitions | at most 40 um | 40 um | release-1.2 (top floorplan check) |
| cells, against the corrected plan (`doc/plan.rst`, sizing-01) | 16,987 per partition and 13,483 in the top after synthesis | 16,957 and 13,505 after synthesis (13,560 for the top's new RTL, the reference netlist of release 1.2, which is not laid out); 20,066 and 19,234 placed with 506 and 528 spare cells, 99,498 in all | release-1.1 layout, release-1.2 |
| spare cells | about 2% of the placed cell area, a group within about 150 um of all logic | 46 and 48 groups, 2.0% and 2.1%; farthest logic 107 and 133 um from a group, but for eight cells in a 10 um pocket at the top (206 um); 9 of the top's 528 used by release 1.2 | release-1.2 (spare checks) |
| scan | 4 chains a partition, 4 + 1 in the top, 21 at the pins | all 21 shift through the final netlists, chain 17 with the flag's spare flop (758 flops) | release-1.2 (scan checks) |
| DRC and LVS, both levels | no marker | clean | release-1.2 |
| mutants at a release (the design's own bench) | 26 of 30 general, 14 of 20 control | partition 26 and 17, top 27 and 17 | release-1.2 |

| metal-only change | base layers as 1.1's; no cell added, removed, resized or moved | base digests equal at both levels; Metal1, Via1, Metal2, Via2, Metal3 changed; sign-off's frozen figures 0, 0, 0, 0 and 27 nets rerouted | release-1.2, runs/eco-1.2 |

## Closed and open

Closed in this release: the change request for `STATUS[3]` STALL_SEEN and
revision 0x02, in the interface specification, the RTL, the model and five
directed runs that fail on 1.1's RTL; the patch on the 1.1 top from spares
and tie twins alone, with the base layers unchanged at both levels and every
other net's wires held; sign-off of both levels with the release bars, the
changed top with a `[frozen]` table on the 1.1 database, equivalence with
the new RTL and with its synthesis; flat timing with every partition budget
in all four instances; the spare, scan, mask and hand-off checks; the
stricter antenna deck finds no violation on the changed top (release-1.2). The cause of the top `clk` pin's 53 fF is found: the tree's
root became an `sg13g2_inv_16` in 1.1 (`doc/plan.rst`, section Changes for
the next base).

Open, with figure and cause:

- The top `clk` pin stays at 53 fF, since the fix swaps a cell on base
  layers; it is listed for the next base.
- The flag's spare flop is clocked from the leaf of the read data
  registers' clock gate, the nearest leaf under the fanout limit of 8, so it
  is clocked 0.28 ns ahead of the gated registers at the fast corner, and
  its new branch delays that gate's clock by 0.15 ns at slow. Three spares
  hold its scan path's hold margin; the slow-corner hold into the read data
  registers fell by 27 ps in flat timing (runs/release-1.2).
- No run reaches a stall in exactly the clock cycle of a write of 1 to
  `STATUS[3]`; the bench cannot see that cycle (`doc/design_review.rst`,
  CR-1).
- The partition's general mutant draw is exactly at the bar at a release,
  26 of 30. Survivor 8, bit 13 of the short-symbol counter, needs 8,192
  short symbols, 14 million cycles, which the `short_symbols` run of the
  partition's own testbench covers in about 140 s against sign-off's 40 s
  for all runs; survivors 12, 16 and 20 change nothing that the top-level
  testbench can see, for the reasons derived from the RTL in
  `doc/design_review.rst`. No run was added.
- Eight cells in the 10 um pocket west of the preamble's first SRAM lie up
  to 206 um from a spare group, beyond the plan's 150 um, since no group fits
  there; the spare check allows that pocket 225 um.
- The partition's flow slack reads 48 ps below sign-off's on its worst path,
  because the flow picks the register that stands for the mean clock
  arrival with slow and fast loaded together.
- Sign-off leaves the kit's extra DRC rules and density out of a release of
  over 10,000 cells, and its RTL comparison rests 44 of 10,484 compare
  points of the partition and 44 of 10,508 of the top on random
  cycles instead of a proof (its notes in `runs/excerpts/release-1.2-slice.txt`
  and `runs/excerpts/release-1.2-top.txt`).

## Use

The tools that the project needs are the kit (IHP SG13G2 in `$PDK_ROOT`),
OpenROAD, KLayout, Verilator, Python 3 with pytest, the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, and the
machine's `signoff` command, which is the project's sign-off.

```
make test                             # the checks that CI runs
make signoff RELEASE=1                # release 1.2 from a clean checkout, signed off with the release bars
make base                             # release 1.1 from its commit, in build/base-1.1
make finish BLOCK=nfb_top BUILD=build/nfb_top_eco   # the metal-only change of the 1.1 top
make check-masks                      # base layers equal, only the allowed masks changed
make directed                         # the directed runs of STATUS[3] and the revision
make signoff-respin RELEASE=1         # every mask rebuilt from the RTL, signed off
make synth BLOCK=nfb_slice            # then floorplan place cts grt drt finish abstract
make finish BLOCK=nfb_top             # the top from the RTL, from the partition's views
make flat-timing                      # both levels flat, every mode and corner
make handoff BLOCK=nfb_top            # GDS, LEF, Liberty, netlist, SPEF, SDC, layer digests
make check-spares BLOCK=nfb_top STAGE=finish   # every spare by kind and place, and the revision ties
make acceptance                       # doc/acceptance from the last make signoff
```

CI runs `make test`: the model, the benches, the layouts of every level
from the RTL and their checks, then the 1.1 base, the metal-only change and
its checks; it passed 28 of 28 from a clean clone of `01c30cf` with an empty
`HOME`, in 18 minutes (runs/release-1.2).

`make signoff` runs the `signoff` command at each level and the project's
own checks, and counts what passed.

`build/` holds every result and is never committed. The flow's stages rerun
only when the content of their inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` (package and wrappers), `slice/`, `top/` |
| `tb/` | the self-checking top-level testbench and its reference model |
| `model/` | the Python reference model, the bank sweep and their tests |
| `doc/` | the plan, the interface specification, integration notes and the review table |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts: `lib/` shared, one folder a level |
| `tools/` | everything that names the four tools, and their versions |
| `scripts/`, `tests/` | the project's own checks and their test inputs |
| `signoff/`, `designs/` | sign-off configurations, the locked limits and open items |
| `runs/` | the run table and the record of each run that decided something |
