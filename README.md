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

**Release 1.0** is commit `8bfaf72` (tag `v1.0`). From a clean clone of
it, `make signoff RELEASE=1` built both levels to GDS and gave SIGNOFF PASS
at both levels with the release bars, and the project's own checks passed
12 of 12 (runs/release-1.0.rst). Both levels are signed off; nothing is on
`signoff/pending`. Every figure below comes from that run unless the table
names another. What stays open is listed under "Open" below.

![The top level after routing: the strip with its three SRAMs along the
south edge, u_slice1 to u_slice3 above it, u_slice0 in the upper arm of the
L, and the IFFT neighbour's notch to the north-east](doc/images/nfb_top.png)

The partition's picture, with its supply grid, and the other acceptance
records (flat timing, port budgets in all four instances, the partition's
pins and budgets since RTL freeze, the views' checksums) are in
`doc/acceptance.rst`.

## Targets and results

Run release-1.0, commit `8bfaf72`, unless named otherwise.

| target | limit | measured | run |
|---|---|---|---|
| main clock `clk` at the slow corner, 5% OCV, 230 ps uncertainty | 7.692 ns, setup slack >= 0 | partition +0.499 ns, top +0.973 ns, flat across both levels +0.722 ns | release-1.0 |
| hold at the fast corner, 50 ps uncertainty | slack >= 0 | partition +0.138 ns, top +0.099 ns, flat +0.061 ns | release-1.0 |
| register-port clock `reg_clk`, 25 MHz, asynchronous | slack >= 0 | setup +18.879 ns (from `reg_req`), hold +0.116 ns (`reg_addr[9]`); crossings to `clk` held to 7.692 ns, +1.353 ns | release-1.0 (top, sign-off's timing tables) |
| scan shift mode, 25 MHz | slack >= 0 | setup: partition +5.372 ns, top +1.353 ns, flat +1.351 ns; hold as in func | release-1.0 |
| port delays: BICM inputs 3.4 ns, IFFT outputs 2.7 ns, register port 18 ns | slack >= 0 | BICM +1.004 ns (`bicm_l1_cell`), IFFT +1.515 ns (`ifft_iq`), register port +18.879 ns in, +20.892 ns out | release-1.0 (top, func at slow) |
| partition port budgets in all four instances, late and early, every mode and corner | inputs in 0.3 to 6.192 ns, outputs within 1.5 ns | 384 of 384 comparisons met; earliest input 0.418 ns (`scan_in`, `u_slice3`) | release-1.0, `doc/acceptance/flat_timing.txt` |
| symbol time at P = 2 | at most 3,408 / 2 + 16 = 1,720 cycles | 1,712 cycles | release-1.0 (bench `workload`) |
| carrier request to output | at most 11 cycles | 8 with an empty queue, 10 at worst over the runs | release-1.0 (bench) |
| static IR drop, per rail | 2.5% a rail: 1.5% partition, 1.0% top | partition VDD 0.05%, VSS 0.05%; top VDD 0.10%, VSS 0.32% | release-1.0 |
| area of a partition | estimate 1.25 mm2 | 1.175 mm2 (1,300 x 904 um) | release-1.0 |
| total area | estimate 6.4 mm2, at most 7 mm2 | L of 6.238 mm2; bounding box 8.772 mm2 | release-1.0 (top floorplan check) |
| starting utilization | 63% partition, 62% top | 63.0% and 62.3% at the floorplan | release-1.0 (floorplan stages) |
| channels between partitions | at most 40 um | 40 um | release-1.0 (top floorplan check) |
| cells, against the corrected plan (`doc/plan.rst`, sizing-01) | 16,987 per partition and 13,483 in the top after synthesis | 16,982 and 13,511 after synthesis; 19,588 and 18,544 placed, 96,896 in all | release-1.0 |
| scan | 4 chains a partition, 4 + 1 in the top, 21 at the pins | all 21 shift through the final netlists | release-1.0 (scan checks) |
| DRC and LVS, both levels | no marker | clean | release-1.0 |
| mutants at a release (the design's own bench) | 26 of 30 general, 14 of 20 control | partition 26 and 17, top 27 and 17 | release-1.0 |

## Closed and open

Closed in this release: both levels signed off with the locked limits and
the release bars (release-1.0); flat timing on sign-off's own parasitics
meets every mode and corner and every partition budget, late and early, in
all four instances (signoff-06, release-1.0); no GDS shape lies outside the
L (top-10); the half-select registers need no `[[retimed]]` entry
(verify-02); every top port has one buffer beside its pin (top-11); the
hand-off views of both levels are built and checked (handoff-01,
handoff-02); the stricter antenna deck finds no violation on the release
layout, across the partitions' edges too (antenna-02-release).

Open, with figure and cause:

- The partition's general mutant draw is exactly at the bar at a release,
  26 of 30. Survivor 8, bit 13 of the short-symbol counter, needs 8,193
  symbols (14 million cycles); the `short_symbols` run catches it but takes
  443 s against sign-off's 40 s for all runs, so it runs by hand only
  (release-bars-01).
- The top's worst static drop, 0.32% on VSS, lies in the row under the
  notch's south edge, where the IFFT port buffers now stand (top-11). It is
  within the top's 1.0%.
- `reg_clk`'s pin carries 106 fF in the top's Liberty, since its tree's
  root is not placed at the pin (top-11).
- Sign-off leaves the kit's extra DRC rules and density out of a release of
  over 10,000 cells, and its RTL comparison of the partition rests 44 of
  10,484 compare points on random cycles instead of a proof (its notes in
  `runs/excerpts/release-1.0-slice.txt`).
- The flow times with the kit's cell release (dated November 2025), while
  sign-off and flat timing read the copies in the flow platform (June 2025);
  they differ by up to 0.23 ns on one mapper path at typ (flat-01). Sign-off's
  figures are the ones given here.

## Use

The tools that the project needs are the kit (IHP SG13G2 in `$PDK_ROOT`),
OpenROAD, KLayout, Verilator, Python 3 with pytest, the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, and the
machine's `signoff` command, which is the project's sign-off.

```
make test                             # the checks that CI runs
make synth BLOCK=nfb_slice            # then floorplan place cts grt drt finish abstract
make finish BLOCK=nfb_top             # the top, from the partition's views
make flat-timing                      # both levels flat, every mode and corner
make handoff BLOCK=nfb_top            # GDS, LEF, Liberty, netlist, SPEF, SDC
make signoff                          # every level from a clean checkout, signed off
make signoff RELEASE=1                # the same with sign-off's release bars
make acceptance                       # doc/acceptance from the last make signoff
```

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
