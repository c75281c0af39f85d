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

![The top level after routing: the strip with its three SRAMs along the
south edge, u_slice1 to u_slice3 above it, u_slice0 in the upper arm of the
L, and the IFFT neighbour's notch to the north-east](doc/images/nfb_top.png)

## Targets and results

Figures come from the layouts of commit `3ff1988` and the sign-off runs of
commit `56882ef` (signoff-04), and the runs named beside them, whose records
are in `runs/`. Both levels are signed off: see "Closed and open" below.

| target | limit | measured | run |
|---|---|---|---|
| main clock at the slow corner, 5% OCV, 230 ps uncertainty | 7.692 ns, slack >= 0 | partition +0.499 ns, top +1.096 ns (with the partition's views), flat across both levels +0.729 ns | signoff-04, top-08-partition-repeaters |
| hold, 50 ps uncertainty, every corner | slack >= 0 | partition +0.138 ns, top +0.100 ns, flat +0.092 ns | signoff-04, top-08-partition-repeaters |
| scan shift at 25 MHz | slack >= 0 | partition +5.372 ns setup; flat +0.971 ns setup, +0.092 ns hold | signoff-04, top-08-partition-repeaters |
| partition port budgets in all four instances | inputs 6.192 ns outside, outputs 1.5 ns inside | worst input 5.896 ns (cfg_in, u_slice0), worst output 0.776 ns | top-08-partition-repeaters |
| symbol time | at most 3,408 / P + 16 = 1,720 cycles | 1,712 cycles, overhead 8 | testbench `+test=workload` |
| carrier request to output | at most 11 cycles | 8 with an empty queue, 10 under random stalls | testbench `+test=workload`, `+test=stalls` |
| static IR drop | 1.5% partition, 1.0% top | 0.052% and 0.092% | signoff-04 |
| area | at most 7 mm2 | L of 6.238 mm2 (bounding box 8.772 mm2) | top-05-partition-abstract |
| starting utilization | 63% partition, 62% top | 63.0% and 62.1% at the floorplan | slice-02-full-size, top-05-partition-abstract |
| channels between partitions | at most 40 um | 40 um | top floorplan check |
| scan | 4 chains per partition, 4 + 1 in the top, 21 at the pins | 21 chains shift through the routed netlists | verify-01 |
| DRC and LVS, both levels | no marker | clean | signoff-04 |
| cells | planned 26,000 per partition and 23,000 in the top | 16,987 and 13,483 after synthesis, 96,061 in all as routed | sizing-01 |

## Closed and open

Both levels gave SIGNOFF PASS in signoff-04: the partition with 28 checks
passed and the top with 30, every check that applies. Among them are bench
(eleven runs), coverage (99.3% of lines and 98.0% of branches in the
partition, 99.6% and 98.6% at the top), mutants (26 of 30 and 17 of 20 in
the partition, 27 of 30 and 17 of 20 at the top), gate-level simulation,
equivalence, the RTL comparison, crossings, slack in both modes at every
corner, clocks, electrical, power, IR drop, DRC, LVS and the level check.
`signoff/pending` is empty.

The project's own checks pass: flat timing in both modes at three corners
(162 of 162, with every partition port group inside its budget in all four
instances), the floorplan targets at both levels, the scan shift of all 21
chains, the four-state check after reset, the equivalence of both final
netlists with the RTL, and the hand-off LEF's L outline. The RTL is frozen at
commit `13aba4f`: later changes need a reason from a report, a review or a
failing test.

Open, outside sign-off:

- At a release, sign-off counts only the top-level testbench, and the
  partition's general mutant draw is then 25 of 30, one short; the
  short-symbol counter's bit 13 is caught only by the partition's own
  testbench. No release run has been made.
- The top's supply straps reach 0.63 um past the die's south edge and
  0.37 um past the west arm's north edge; the hand-off LEF blocks that
  overhang.
- The kit's antenna deck made stricter for nets across the partitions' edges
  did not finish within an hour on the top's GDS
  (top-08-partition-repeaters). The router's antenna check and sign-off's
  antenna check found nothing.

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
