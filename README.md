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

**Release 1.3** is commit `8733ed3`. It is a new base, every mask rebuilt
from the RTL, that draws 39.8 mW on the bench's workload at 130 MHz against
release 1.2's 110.3 mW, and 7.48 mW for each partition against 22.35 mW, by
sign-off's power check (goals at most 93.7 and 19.0 mW). The function, the
interface, the outline and every target are 1.2's, and `ID` still reads
0x4E464202, since the revision names the register function. Power fell by:

- clock gates made by synthesis from the RTL's register enables, of up to
  eight registers each (runs/power-02);
- enables for the registers that loaded every cycle, such as the SRAM read
  capture, the mapper lanes and the merge stages, so that synthesis gates
  them too, with every port of every bench run equal to 1.2's RTL from the
  first reset on (`make port-compare`, runs/power-04);
- clock trees of `buf_4` and `buf_8` only (runs/power-03).

Where the power went in 1.2 is in runs/power-01, and the plan that ranked the
measures in `doc/plan.rst`, section Power. The energy of one data symbol,
power times 1,712 cycles, fell from 1,452 to 524.6 nJ. The changes listed for
the next base are made: the top's `clk` pin drives its trees through one
buffer (9.8 fF in the top's Liberty, 53 fF in 1.1 and 1.2), the core reset
reaches its registers through a tree (its worst recovery +3.036 ns, so a path
between registers sets the worst slack), and the pocket west of the first
preamble SRAM is closed. From a clean clone of `8733ed3`, `make signoff
RELEASE=1` built both levels and signed them off with the release bars, and
the project's own checks passed (runs/release-1.3). Every figure below comes
from that run unless the table names another. What stays open is listed under
"Open" below.

Earlier releases are built from their own commits: check one out in a clean
clone and run `make signoff RELEASE=1`. Release 1.2 is `d911020` (release 1.1
with `STATUS[3]` STALL_SEEN and revision 0x02 made on metal, runs/eco-1.2;
its make file rebuilds 1.1 from history first), release 1.1 is `bc0be4e` and
release 1.0 is `8bfaf72`. The testbench is now locked as 1.2 has it, and
sign-off's `lock` check compares it: it passes on `d911020`, and fails on
`bc0be4e` and `8bfaf72`, whose benches came before it, so sign-off of 1.0 and
1.1 from their own commits now fails that check (runs/release-1.3). No tag is
kept; releases are named by their commits.

Release 1.3 keeps what 1.1 and 1.2 brought: spare cells at about 2% of each
level's cell area, the revision ties at 0x02, `reg_clk`'s pin buffer, one
set of Liberty files for the flow and sign-off, and base-layer digests in the
hand-off. The base of a metal-only change is now 1.3: the base-layer digests of both
levels and the flow that made 1.2 are in `doc/integration.rst`, section
Metal-only changes.

![The top level after routing: the strip with its three SRAMs along the
south edge, u_slice1 to u_slice3 above it, u_slice0 in the upper arm of the
L, and the IFFT neighbour's notch to the north-east](doc/images/nfb_top.png)

The partition's picture, with its supply grid, and the other acceptance
records (flat timing, port budgets in all four instances, the partition's
pins and budgets since RTL freeze, the views' checksums) are in
`doc/acceptance.rst`.

## Targets and results

Run release-1.3, commit `8733ed3`, unless named otherwise.

| target | limit | measured | run |
|---|---|---|---|
| power on the workload at 130 MHz, typical corner | chip at most 93.7 mW, each partition at most 19.0 mW (15% below 1.2) | chip 39.835 mW, partition 7.478 mW; 1.2: 110.287 and 22.349 mW | release-1.3 (sign-off's `goals`) |
| energy of one data symbol, power times 1,712 cycles | recorded, not bounded | chip 524.6 nJ, partition 98.5 nJ; 1.2: 1,452 and 294.3 nJ | release-1.3 |
| main clock `clk` at the slow corner, 5% OCV, 230 ps uncertainty | 7.692 ns, setup slack >= 0 | partition +0.532 ns, top +0.625 ns, flat across both levels +0.624 ns | release-1.3 |
| hold at the fast corner, 50 ps uncertainty | slack >= 0 | partition +0.107 ns, top +0.105 ns, flat +0.056 ns | release-1.3 |
| register-port clock `reg_clk`, 25 MHz, asynchronous | slack >= 0 | setup +19.397 ns (from `reg_req`), hold +0.122 ns (`reg_req`) | release-1.3 (top, sign-off's timing tables) |
| scan shift mode, 25 MHz | slack >= 0 | setup: partition +5.143 ns, top +1.138 ns, flat +1.163 ns; hold as in func | release-1.3 |
| port delays: BICM inputs 3.4 ns, IFFT outputs 2.7 ns, register port 18 ns | slack >= 0 | BICM +0.807 ns (`bicm_l1_cell`), IFFT +1.971 ns (`ifft_iq`), register port +19.397 ns in, +21.176 ns out | release-1.3 (top, func at slow) |
| partition port budgets in all four instances, late and early, every mode and corner | inputs in 0.3 to 6.192 ns, outputs within 1.5 ns | 384 of 384 comparisons met; earliest input 0.416 ns (`scan_in`, `u_slice2`) | release-1.3, `doc/acceptance/flat_timing.txt` |
| symbol time at P = 2 | at most 3,408 / 2 + 16 = 1,720 cycles | 1,712 cycles | release-1.3 (bench `workload`) |
| carrier request to output | at most 11 cycles | 8 with an empty queue, 10 at worst over the runs | release-1.3 (bench) |
| static IR drop, per rail | 2.5% a rail: 1.5% partition, 1.0% top | partition VDD 0.03%, VSS 0.02%; top VDD 0.07%, VSS 0.07% | release-1.3 |
| area of a partition | estimate 1.25 mm2 | 1.175 mm2 (1,300 x 904 um) | release-1.3 |
| total area | estimate 6.4 mm2, at most 7 mm2 | L of 6.238 mm2; bounding box 8.772 mm2 | release-1.3 (top floorplan check) |
| starting utilization | 63% partition, 62% top | partition 61.0% at the floorplan and 63.0% placed; the top's strip 56.5% of its free area placed, 57.8% with the spares | release-1.3 floorplan checks |
| channels between partitions | at most 40 um | 40 um | release-1.3 (top floorplan check) |
| cells, against the plan corrected for clock gating (`doc/plan.rst`, Measured sizes) | 13,113 per partition and 10,596 in the top after synthesis | 13,113 and 10,596 after synthesis; 16,420 and 16,240 placed, 81,920 in all | release-1.3 |
| top `clk` pin capacitance | about 28 fF or below (next base) | 9.8 fF (slow Liberty) | release-1.3 (hand-off) |
| worst setup path of the top between registers, not on the reset (next base) | a register-to-register path | register to the preamble SRAM, +0.625 ns; core reset recovery +3.036 ns | release-1.3 |
| spare cells | about 2% of the placed cell area, a group within about 150 um of all logic | 46 and 52 groups, 2.1% and 2.4%; farthest logic 108 and 136 um, none beyond, the pocket closed | release-1.3 (spare checks) |
| scan | 4 chains a partition, 4 + 1 in the top, 21 at the pins | all 21 shift through the final netlists | release-1.3 (scan checks) |
| DRC and LVS, both levels | no marker | clean | release-1.3 |
| mutants at a release (the design's own bench) | 26 of 30 general, 14 of 20 control | partition 27 and 18, top 27 and 18 | release-1.3 |
| function at the ports | release 1.2's | every port of the top and of each partition, every clock edge of the 15 bench runs, equal to 1.2's RTL from the first reset | release-1.3 (`make port-compare`) |

## Closed and open

Closed in this release: the power recovery, with the chip at 39.835 mW and
each partition at 7.478 mW against goals of 93.7 and 19.0 mW, on the same
workload and with every target kept; the breakdown of 1.2's power that chose
the measures (runs/power-01) and a record of each measure (power-02 to -04);
the port comparison with 1.2's RTL over every bench run; the top's `clk` pin
at 9.8 fF; the core reset's tree, so that a path between registers sets the
top's worst slack; the spare pocket closed; sign-off of both levels with the
release bars, its goals included, and the project's own checks.

Open, with figure and cause:

- The SRAM measures of the plan are not built: writing both cells of a
  partition word at once, reading a word once for its two cells, and the
  pilot map's word read once. They would save about 5 mW of the chip by
  counted accesses but about 1.3 mW of sign-off's figure, which weighs the
  SRAMs' access energies by independent pin duties, and they change the
  interleavers' bank timing (`doc/plan.rst`, section Power, P5). Sign-off's
  SRAM figure is therefore about a fifth of the counted access energy
  (runs/power-01).
- The enables that hold a register while its valid is low rest on every
  reader taking it only with that valid. The port comparison shows this in
  the 15 bench runs; a sequential proof of 1.2's RTL against the new
  netlist ended without an answer, so no proof covers other inputs.
- The partition's 24 configuration capture registers stay on the free
  clock: their only enable is `cfg_sel`, which arrives 6.2 ns into the
  cycle.
- The project's equivalence check of the partition takes its clock gates
  as the enables that they stand for (its job is in `tools/`). With the
  gates read as cells, the checker's guard against clock pulses gave no
  answer on `u_regs.header_scale[4]` of the routed netlist, while the
  synthesized netlist passed, so glitch-freedom of the gates rests on the
  library's latched gate and sign-off's clock-gating checks. Sign-off's own
  equivalence and RTL checks passed on both levels.
- No run reaches a stall in exactly the clock cycle of a write of 1 to
  `STATUS[3]`; the bench cannot see that cycle (`doc/design_review.rst`,
  CR-1).
- The partition's general mutant survivors are 1.2's: bit 13 of the
  short-symbol counter needs 8,192 short symbols, which the partition's own
  testbench covers in a run longer than sign-off allows, and the others
  change nothing that the top-level testbench can see
  (`doc/design_review.rst`). The bench is locked, so no run was added.
- The partition's flow slack reads below sign-off's on its worst path,
  because the flow picks the register that stands for the mean clock
  arrival with slow and fast loaded together.
- Sign-off leaves the kit's extra DRC rules and density out of a release of
  over 10,000 cells, and its RTL comparison rests some compare points on
  random cycles instead of a proof (its notes in
  `runs/excerpts/release-1.3-slice.txt` and `release-1.3-top.txt`).

## Use

The tools that the project needs are the kit (IHP SG13G2 in `$PDK_ROOT`),
OpenROAD, KLayout, Verilator, Python 3 with pytest, the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, and the
machine's `signoff` command, which is the project's sign-off.

```
make test                             # the checks that CI runs
make signoff RELEASE=1                # release 1.3 from a clean checkout, signed off with the release bars
make synth BLOCK=nfb_slice            # then floorplan place cts grt drt finish abstract
make finish BLOCK=nfb_top             # the top from the RTL, from the partition's views
make port-compare                     # every port, every edge of every bench run, against 1.2's RTL
make sram-counts                      # reads, writes and enabled cycles of every SRAM in the workload
make directed                         # the directed runs of STATUS[3] and the revision
make flat-timing                      # both levels flat, every mode and corner
make handoff BLOCK=nfb_top            # GDS, LEF, Liberty, netlist, SPEF, SDC, layer digests
make check-spares BLOCK=nfb_top STAGE=finish   # every spare by kind and place, and the revision ties
make acceptance                       # doc/acceptance from the last make signoff
python3 scripts/power_breakdown.py build/signoff/nfb_slice   # power by group, unit, SRAM and gate
```

CI runs `make test`: the model, the benches, the layouts of every level
from the RTL and their checks, the port comparison and the SRAM counts;
it passed 23 of 23 from a clean clone of `274e83e` with an empty `HOME`, in
12 minutes (runs/release-1.3).

`make signoff` runs the `signoff` command at each level and the project's
own checks, and counts what passed.

`build/` holds every result and is never committed. The flow's stages rerun
only when the content of their inputs changes, the thread count included:
build at the default of 8 threads, at which the layouts repeat exactly.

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
