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

Figures come from commit `4146ac8` and the runs named beside them (records
in `runs/`). The design is not signed off: see "Open" below.

| target | limit | measured | run |
|---|---|---|---|
| main clock, slow corner, 5% OCV, 230 ps uncertainty | 7.692 ns, setup slack >= 0 | partition +0.499 ns; top with the partition's views +1.246 ns (flow); flat across both levels +0.729 ns | sign-off nfb_slice; top-07-flat-timing |
| hold at the fast corner, 50 ps uncertainty | slack >= 0 | partition +0.138 ns; flat +0.091 ns | sign-off nfb_slice; top-07-flat-timing |
| scan shift at 25 MHz | slack >= 0 | partition setup +5.372 ns, hold +0.138 ns; flat +1.243 ns | sign-off nfb_slice; top-07-flat-timing |
| symbol time | at most 3,408 / P + 16 = 1,720 cycles | 1,712 cycles (overhead 8) | testbench `+test=workload` |
| carrier request to output | at most 11 cycles | 8 with an empty queue, 10 under random stalls | testbench `+test=workload`, `+test=stalls` |
| static IR drop | 1.5% partition, 1.0% top | partition 0.052%; top not yet analysed | sign-off nfb_slice |
| area | at most 7 mm2 | L of 6.238 mm2 (bounding box 8.772 mm2) | top-05-partition-abstract |
| starting utilization | 63% partition, 62% top | 63.0% and 62.1% at the floorplan | slice-02-full-size, top-05-partition-abstract |
| channels between partitions | at most 40 um | 40 um | top floorplan check |
| scan chains | 4 per partition, 4 + 1 in the top, 21 at the pins | 21 chains shifted through the routed netlists | verify-01 |
| cells | planned 26,000 + 23,000 per the first plan | 16,987 per partition and 13,483 in the top after synthesis, 96,061 as routed | sizing-01 |

## Closed and open

Closed at the partition in its last whole sign-off run: lock, design,
bench (ten runs), coverage (99.0% lines, 97.7% branches), gate-level
simulation, size, structure, crossings, equivalence, placement, macros,
grid, antenna, routing, power, IR drop, DRC, LVS, corners, parasitics,
slack, clocks, electrical, SDC, constraints and exceptions.

Open:

- Partition: mutants (23 of 30 caught, 26 needed), the register-by-register
  RTL comparison (the half-select registers of the frequency interleaver,
  which the equivalence checker proves), and the run record.
- Top: no whole sign-off run yet. The top's flow routes clean with 0 router
  violations and meets timing, its early sign-off passes, and the
  equivalence, scan shift, four-state and flat timing checks pass.
- The RTL is not frozen yet.

Each open sign-off item stands in `signoff/pending` once a whole run has
shown it.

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
signoff run signoff/nfb_slice.toml    # a whole sign-off run, one at a time
```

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
