# Nitratine-FB

Nitratine-FB is the DVB-C2 data-slice frame builder of a cable headend
modulator, in IHP SG13G2. Each layout serves two speed grades, 150 MHz
(`clk` of 6.667 ns) and 130 MHz (7.692 ns), and is signed off at 150 MHz. It
builds the frequency-domain frames of one 8 MHz C2 signal with a 4K FFT. The
top level, `nfb_top`, holds four instances of one hardened partition,
`nfb_slice`, each of which builds one data slice of up to 840 carriers
through a BICM intake, FECFrame packetizer, in-place time interleaver,
frequency interleaver and mapper over five 512x32 SRAMs. The top places the
slices and the scattered, continual and preamble pilots on the
3,408-carrier raster, builds the preamble from L1 part 2 cells, merges
everything into two carriers a cycle for the IFFT neighbour, and holds the
register port. The die is an L around the IFFT neighbour.

Two products share this design. `nfb_top` is the first product's layout,
an L around an IFFT neighbour in the north-east corner. `nfb_top_nw` is a
second SoC's layout of the same netlist, a tall L around a neighbour in the
north-west corner (`doc/plan.rst`, section Derivative outline). Both hold the
same partition, release 1.5's, bit for bit in its base layers.

**Release 1.6** is commit `48b1ca8`. From a clean clone of it,
`make signoff RELEASE=1` builds the partition, `nfb_top` and `nfb_top_nw`
and signs off all three at 6.667 ns with the release bars, goals included,
then the project's own checks (runs/release-1.6). The same layouts, timed by
sign-off's timing and power checks at 7.692 ns, meet every target of the
130 MHz grade. The function, interface, testbench (locked as 1.2 has it),
`ID` 0x4E464202 and revision 0x02 are 1.5's, and the partition's base-layer
digest is 1.5's (`09e3e00e...`). Every figure below comes from that run or
from runs of the same layouts named in the table; records, notes and this
README are in the commits after it.

What 1.6 brought:

- runs/nw-01 to nw-03: the derivative. The strip is sized to 62% from the
  derivative's own placement, and each partition net that crosses other
  partitions has two waypoints in the channels, so that it crosses each in
  one straight TopMetal1 leg between the straps (the lower arm's west under
  the notch). The clock may cross partitions on TopMetal1, and the SRAM
  branch is delayed to the lead that the reads need. `make check-crossings`,
  `make route-trial` and `make floorplan-faults` cover findings NW-1 and
  NW-2, each seen to fail on a bad input.
- runs/speed-06: the top's hold repair only at the ends under their margin,
  with margins measured against sign-off, and the top's SRAM lead set from
  the reads: `nfb_top`'s hold cells fell from 600 to 98.
- runs/verify-04: the partition's own logic proved equal to release 1.2's at
  its ports, by composition on its proved units (`make
  enable-equivalence-slice`).

### Building each product

```
make signoff RELEASE=1                 # the partition, both tops, every check
make finish BLOCK=nfb_slice            # the partition (then make abstract)
make finish BLOCK=nfb_top              # the first product, from the partition's views
make finish BLOCK=nfb_top_nw           # the second product, from nfb_top's netlist
make handoff BLOCK=nfb_top_nw          # its GDS, LEF with the L, Liberty, netlist, SPEF, SDC, digests
```

`flow/nfb_top_nw/setup.tcl` takes the first product's settings and changes
only the outline, pins, waypoints, the SRAM lead and the clock's layers;
every stage script and `flow/lib` are shared. The derivative's views carry
the file names `nfb_top_nw.*` and the cell name `nfb_top`.

### Grades and releases

One layout serves both grades. Every constraint that stands for one period
follows `clk_period`, set by `constraints/grade_150.sdc` or `grade_130.sdc`;
sign-off's `-D grade=130 -D period=7.692` times a layout at 130 MHz with the
workload at that period. `constraints/grade_164.sdc` (6.11 ns) is read only
by the shortest-period timing runs.

Earlier releases are built from their own commits: check one out in a clean
clone and run `make signoff RELEASE=1`. Release 1.5 is `ccd2b64`, 1.4 is
`fe4fb81`, 1.3 is `8733ed3`, 1.2 is `d911020` (release 1.1 with `STATUS[3]`
STALL_SEEN and revision 0x02 made on metal, runs/eco-1.2; its make file
rebuilds 1.1 from history first), 1.1 is `bc0be4e` and 1.0 is `8bfaf72`.
Sign-off's `lock` check compares a checkout with today's locked limits, which
now include `nfb_top_nw.limits.toml`. No commit before 1.6 holds that file,
so `lock` fails on every earlier release, 1.5 included, as it failed before
on `bc0be4e` and `8bfaf72`, whose benches came before the lock; the rest of
their sign-off is unchanged. No tag is kept; releases are named by their
commits.

Release 1.6 keeps in both tops what 1.1 to 1.5 brought: spare cells at about
2% of the cell area within 150 um of all logic, the revision ties at 0x02,
`reg_clk`'s pin buffer, the `clk` pin buffer, the core reset's tree, one set
of Liberty files for the flow and sign-off, 21 scan chains that shift
through the final netlists, and base-layer digests in the hand-off. The base
of a metal-only change is 1.6: the digests and the flow that made 1.2 are in
`doc/integration.rst`, section Metal-only changes.

![The first product after routing: the strip with its three SRAMs along the
south edge, u_slice1 to u_slice3 above it, u_slice0 in the upper arm of the
L, and the IFFT neighbour's notch to the north-east](doc/images/nfb_top.png)

![The second product after routing: the strip with its SRAMs, u_slice1 and
u_slice2 in a row above it, u_slice3 and u_slice0 stacked in the arm, and
the IFFT neighbour's notch to the north-west](doc/images/nfb_top_nw.png)

The partition's picture, with its supply grid, and the other acceptance
records (flat timing, port budgets in all four instances, the partition's
pins and budgets, the views' checksums) are in `doc/acceptance.rst`.

## Targets and results

Run release-1.5, commit `ccd2b64`, unless named otherwise. "130 MHz" names
the runs of the same layout with `-D grade=130 -D period=7.692`
(runs/excerpts/release-1.5-130mhz.txt).

| target | limit | measured | run |
|---|---|---|---|
| main clock `clk`, slow corner, 5% OCV, 230 ps uncertainty | 150 MHz grade: 6.667 ns (project goal `period_ns` at most 6.667; the specification's longest period is 7.692 ns), setup slack at least +0.05 ns at each level and flat | partition +0.470 ns (input budget at its pins), top +0.585 ns (the top's SRAM inputs), flat +0.564 ns (`u_slice1` bank 2 read into `capture[91]`); 1.4 at 7.692 ns: +0.476, +0.991, +0.477 | release-1.5 |
| the 130 MHz grade on the same layout | 7.692 ns, slack >= 0 | partition +0.470 ns, top +1.539 ns, flat +1.589 ns; hold as at 150 MHz | 130 MHz runs, `make slack-classes GRADE=130` |
| hold at the fast corner, 50 ps uncertainty | slack >= 0, flat at least +0.05 ns | partition +0.111 ns (time interleaver), top +0.089 ns (`reg_write` into `u_reg_port.access_write`), flat +0.074 ns (`scan_in[19]` into `u_regs.g_field[9].value[10]`) | release-1.5 |
| shortest period met | reported | about 6.105 ns partition, 6.082 ns top, 6.103 ns flat, if every path moves one for one with the period (not timed there) | runs/release-1.5 |
| energy of one data symbol, power times 1,712 cycles | at most 5% above 1.4: 104.2 nJ partition, 549.2 nJ chip, at both grades | 150 MHz: 94.6 and 501.2 nJ; 130 MHz: 98.6 and 522.5 nJ; with the SRAMs priced by counted accesses 135.2 / 689.2 and 137.9 / 704.6 nJ | release-1.5 (sign-off's `goals`), 130 MHz runs, `make sram-energy` |
| power on the workload, typical corner | 1.3's goals: partition at most 19.0 mW, chip at most 93.7 mW | 150 MHz: partition 8.288 mW, chip 43.910 mW; 130 MHz: 7.489 and 39.680 mW; counted SRAM energy: 11.847 and 60.379 mW at 150 MHz | release-1.5, 130 MHz runs, `doc/integration.rst` section Power |
| starting utilization | 63% partition, 62% top, each within half a point | partition 63.1% of its core at the floorplan; the strip 62.3% of its free area at placement; both floorplan checks bound it two-sided | release-1.5 (floorplan checks) |
| die area (goals of 1.4) | partition at most 1,137,630 um2, top's bounding box at most 8,604,920 um2 | unchanged: 1,300 x 875.1 um; L of 6.071 mm2 in 3,980 x 2,162.04 um | release-1.5 (sign-off's `goals`) |
| register-port clock `reg_clk`, 25 MHz, asynchronous | slack >= 0 | crossings into `clk` bounded to one `clk` period: +1.027 ns; hold +0.089 ns | release-1.5, `make slack-classes` |
| scan shift mode, 25 MHz | slack >= 0 | setup: partition +4.525 ns, top +1.027 ns; hold as in func | release-1.5 |
| port delays: BICM inputs 3.4 ns, IFFT outputs 2.7 ns, register port 18 ns | slack >= 0 | BICM +0.724 ns, IFFT +1.918 ns at 6.667 ns | release-1.5 (`make slack-classes`) |
| partition port budgets in all four instances, late and early, every mode and corner | inputs in 0.3 to 5.167 ns, outputs within 1.5 ns | 402 of 402 comparisons met; earliest input 0.406 ns (`scan_in[2]`, `u_slice3`) | release-1.5, `doc/acceptance/flat_timing.txt` |
| symbol time at P = 2 | at most 1,720 cycles | 1,712 cycles | release-1.5 (bench `workload`) |
| carrier request to output | at most 11 cycles | 8 with an empty queue, 10 at worst over the runs | release-1.5 (bench) |
| static IR drop, per rail | 1.5% partition, 1.0% top | partition VDD 0.027%, VSS 0.029%; top VDD 0.076%, VSS 0.072% | release-1.5 |
| channels between partitions | at most 40 um | 40 um | release-1.5 (top floorplan check) |
| cells against the plan (`doc/plan.rst`, Measured sizes) | 13,113 per partition and 10,192 in the top after synthesis (1.4) | 13,114 and 10,234 after synthesis; 16,514 and 16,304 placed | release-1.5 |
| top `clk` pin capacitance | 28 fF or below | 9.5 fF (slow Liberty) | release-1.5 (hand-off) |
| clock trees, slow corner | balanced, port registers near the mean | partition latency 1.818 ns, skew 0.110 ns, port skew 0.058 ns; top 3.040, 0.155 and 0.062 ns | release-1.5 (sign-off's `clocks`) |
| spare cells | about 2% of the cell area, a group within 150 um of all logic | 46 and 49 groups, 2.08% and 2.26%; farthest logic 107.4 and 140.2 um | release-1.5 (spare checks) |
| scan | 4 chains a partition, 4 + 1 in the top, 21 at the pins | all 21 shift through the final netlists | release-1.5 (scan checks) |
| DRC, LVS and antennas, both levels | no marker | clean; the stricter antenna deck on the top: 0 violations | release-1.5, runs/antenna-04 |
| mutants (the locked bench) | 26 of 30 general, 14 of 20 control | 27 and 18 at both levels | release-1.5 |
| function at the ports | release 1.2's | every port of the top and of each partition, every clock edge of the 15 bench runs, equal to 1.2's RTL | release-1.5 (`make port-compare`) |

## Closed and open

Closed in this release: the 150 MHz grade, signed off at 6.667 ns from a
clean clone with the release bars at both levels and flat timing meeting
every budget, setup at least +0.47 ns and flat hold +0.074 ns; the 130 MHz
grade on the same layout; the energy goals at both grades; a record of each
step (speed-01 to -05) with the A/B builds that judged them; and these
findings of the review of 1.4:

1. Integration notes: `doc/integration.rst` has a section Power with each
   level's power and energy of a data symbol at both grades, each SRAM's
   reads, writes and enabled cycles per 1,000 workload cycles, and what the
   figures leave out; the supply table and the release named are 1.5's
   (release-1.5).
2. SRAM energy: beside sign-off's figure, the figure with the counted
   access energy in place of sign-off's SRAM share, and how it is computed
   (`make sram-energy`; table above, runs/release-1.5, the integration
   notes).
3. Documents check: `make test` runs `docs`, which parses every committed
   reStructuredText file with docutils and fails on any warning, and
   `docs_bad_input`, which passes only if it fails on a broken table.
4. Register enables: `make enable-equivalence` compares each changed unit's
   1.2 RTL with its current RTL from reset, outputs qualified by their
   valids where the port has one: 15 of 16 units proved
   (runs/verify-03). The partition top stays open, below.
5. Machine paths: the records name results relative to the checkout and
   the kit by `$PDK_ROOT`; `machine_paths` in `make test` fails on a
   committed file that names a machine folder, and the floorplan and
   outline checks stop when `PDK_ROOT` is unset.

Open, with figure and cause:

- Register enables of the partition top, `nfb_slice`: the equivalence
  checker gave no answer in 1,200 s; with the open tools a check bounded to
  21 cycles from reset found no difference, and the induction step fails on
  `cell_iq` from a state not known to be reachable (runs/verify-03). The
  proofs of the other units rest on the readers taking each data output
  only with its valid, which only the port comparison's 15 bench runs show.
- The top's hold cells rose from 366 to 600, on paths of the register block
  and the merge whose capture registers sit behind clock gates that the
  deeper tree puts up to 0.1 ns after their sources at fast; the global
  routes' repair pads 68 ends that meet hold but sit under its 0.1 ns margin
  (runs/speed-05). 5,247 um2, 1.6% of the top's cells.
- The partition's SRAM lead lengthens every register's clock by 0.7 ns, and
  the top's tree balances it: the chip's clock latency is 3.04 ns at slow
  against 2.35 ns.
- The SRAM measures of the power plan are not built (`doc/plan.rst`,
  section Power, P5): by counted accesses the SRAMs are 20.4 mW of the
  chip's 60.4 mW at 150 MHz, in sign-off's figure 3.9 of 43.9 mW.
- The partition's 24 configuration capture registers stay on the free
  clock: their only enable is `cfg_sel`, which arrives late in the cycle.
- The project's equivalence check of the partition takes its clock gates as
  the enables that they stand for (its job is in `tools/`); sign-off's own
  equivalence and RTL checks passed on both levels.
- No run reaches a stall in exactly the clock cycle of a write of 1 to
  `STATUS[3]` (`doc/design_review.rst`, CR-1).
- The mutant survivors are those of 1.2 to 1.4; the bench is locked, so no
  run was added (`doc/design_review.rst`).
- The partition's flow reads its global routes 0.6 to 0.8 ns pessimistic on
  the lane queue's loop, which routes at +0.701 ns (runs/speed-02).
- Sign-off leaves the kit's extra DRC rules and density out of a release of
  over 10,000 cells, and its RTL comparison rests some compare points on
  random cycles instead of a proof (runs/excerpts/release-1.5-slice.txt and
  release-1.5-top.txt).

## Use

The tools that the project needs are the kit (IHP SG13G2 in `$PDK_ROOT`),
OpenROAD, KLayout, Verilator, Python 3 with pytest and docutils, the synthesis,
place-and-route, simulation and equivalence tools named in `tools/`, and the
machine's `signoff` command, which is the project's sign-off.

```
make test                             # the checks that CI runs
make signoff RELEASE=1                # release 1.5 from a clean checkout, signed off with the release bars
make synth BLOCK=nfb_slice            # then floorplan place cts grt drt finish abstract
make finish BLOCK=nfb_top             # the top from the RTL, from the partition's views
make port-compare                     # every port, every edge of every bench run, against 1.2's RTL
make sram-counts                      # reads, writes and enabled cycles of every SRAM in the workload
make directed                         # the directed runs of STATUS[3] and the revision
make flat-timing                      # both levels flat, every mode and corner
make slack-classes GRADE=130          # slack by path class at each level, mode and corner
signoff run signoff/nfb_top.toml -D grade=130 -D period=7.692 --only slack,clocks,electrical,power --out build/signoff130/nfb_top
                                      # the 130 MHz grade on the same layout (the partition alike, first)
make sram-energy LEVEL=nfb_top PERIOD=6.667   # power with the SRAMs priced by counted accesses, after make sram-counts
make preamble-equivalence             # the 1.5 preamble builder against 1.4's, register for register
make enable-equivalence               # each unit with register enables against its 1.2 RTL (5 min)
make handoff BLOCK=nfb_top            # GDS, LEF, Liberty, netlist, SPEF, SDC, layer digests
make check-spares BLOCK=nfb_top STAGE=finish   # every spare by kind and place, and the revision ties
make acceptance                       # doc/acceptance from the last make signoff
python3 scripts/power_breakdown.py build/signoff/nfb_slice   # power by group, unit, SRAM and gate
make area-breakdown BLOCK=nfb_top STAGE=finish   # area by outline region and kind of cell
```

CI runs `make test`: the model, the benches, the layouts of every level
from the RTL and their checks, the area breakdowns, the port comparison, the
SRAM counts, the preamble builder's equivalence with 1.4's, and two checks
with twins that must fail on a bad input in `tests/`. `docs` parses every
committed reStructuredText file and fails on any warning, such as a
misaligned table or a short title underline. `machine_paths` fails when a
committed file names a folder of the build machine, so records name results
relative to the checkout, the kit as `$PDK_ROOT/...` and its flow platform as
`$FLOW_HOME/...`. From a clean clone of `e9c95fc` with an empty `HOME` it
passed 30 of 30 in 13 minutes. The trial before it, on `aa6321e`, failed
`docs` on a table of `tools/README.rst`, mended in `e9c95fc`.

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
