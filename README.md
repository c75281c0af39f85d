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

The last whole sign-off runs (signoff-05, on commit `6f149fa` with the
current locked limits) gave SIGNOFF PASS at both levels, with the figures of
signoff-04 unchanged: the partition 30 checks passed, the top 31, the new
die area and request latency goals met.

Changed since, and not yet signed off as a whole: the half-select registers
of the interleaver write are packed vectors and the `[[retimed]]` entry is
gone (verify-02, the RTL comparison passes on its own run); the top's core
stands a site and a row inside the L and fill outside it is removed, so no
GDS shape leaves the die (top-10); the top delays partition inputs that
arrive before the 0.3 ns minimum budget (top-09); abstracts are timed on
sign-off's extraction; the hand-off views are checked (handoff-01,
handoff-02). A whole `make signoff` run on commit `eca8621` was started and
had not finished when this README was written.

Open:

- Release bars: at a release the partition's general mutant draw is 25 of
  30, one short. The short-symbol counter's bit 13 needs 8,193 symbols
  (14 million cycles); the `short_symbols` run kills it but exceeds
  sign-off's bench time, so it runs by hand only (release-bars-01). No
  `--release` run has passed, and no release 1.0 is made.
- Flat timing on sign-off's parasitics met every mode and corner, but 28 of
  402 early-budget comparisons failed on the signed-off layout (flat-01); the
  fix of top-09 passes 402 of 402 on the flow's parasitics and still needs
  the flat run on sign-off's.
- Top outputs: 60 of 110 are driven from more than 50 um away by their port
  buffers (up to 1.7 mm, 0.86 ns transitions at slow; handoff-02).
- The antenna deck across the partitions' edges finished in about half an
  hour with no violation (antenna-01).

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
