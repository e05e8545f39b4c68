# aradus-svu: cross-lane sparse INT8 vector unit

The unit multiplies a bitmap-compressed INT8 weight matrix of 48 rows by
two INT8 token vectors of up to 1,024 columns and returns two exact INT32
sums for every row. It is built in the ASAP7 kit for a 1.0 GHz core clock
from eight copies of one hardened lane tile (`svu_tile`, six lanes) and a
top level (`svu_top`) that holds the feeders, six 256x128 weight SRAMs, two
256x64 activation SRAMs, a 256-bit AXI4-Stream fill port, a 256-bit
AXI4-Stream result port and the AXI4-Lite registers.

![Routed top level of run R27 (drawn from its final DEF): eight tiles in two rows above the strip of SRAMs (ACT: activation SRAM) and feeder logic](runs/top_routed_r27.png)

## Status

**Both levels, built from an empty folder at commit `225f38b`, sign off
(run R27), and release 1.0.1 is not made.** Every figure here is from run
R27 (runs/r27_clean_rebuild.rst), a fresh clone of `225f38b` running
`make signoff SIGNOFF_ARGS=--record`, unless it names another source. The
commits after `225f38b` change only `README.md`, `doc/` and `runs/`.

- Closed: **a clean rebuild at one commit** (run R27). The tile came out
  byte for byte as before (the same `final.odb` as R25's and R26's).
  The top's clock tree stage mirrored one instance fewer than R25's from
  the same inputs (the stage has two outcomes, and load on the machine
  selects one), so its later stages differ; it still reads **SIGNOFF
  PASS** (30 checks) with setup +25.9 ps at SS and hold +10.0 ps at FF,
  and the tile SIGNOFF PASS (27 checks). `make margins`, `make skew`
  (**67.6 ps at SS**, 70.9 ps at FF), flat timing in all four runs, the
  line-up, scan shift and the outline check pass; the final floorplan
  check fails on the strip utilization alone. The marker stage (LR-25)
  found one wire over another cell's shapes at the top and routed it
  again.
- Closed: **the Interface's margin for a fill register write** (issue
  29): a write of `FILL_TARGET` or `FILL_ADDR` reaches a packet whose
  first beat is offered at least two core edges after the write's
  response; one edge after, the beat takes the old values if it is taken
  there and the new ones if it waits.
- Closed: **three faults of the fill and start path** (issue 26; Design
  review FS-1 to FS-3), RTL changed after the freeze in `rtl/top`. A
  start now waits, with `BUSY` at 1, until the fill unit has written
  every beat that it holds for the product's memories; the fill port's
  hold-off starts at the start's decision (`fill_tready` falls one core
  edge before the write response); a first beat that waits keeps the
  `FILL_TARGET` and `FILL_ADDR` taken when it was offered, through a lite
  reset too. A start with nothing to wait for keeps its latency,
  `LAST_CYCLES` and the benchmark's 364 cycles. The new bench run
  `fill_start` failed on the old RTL in all three faults and passes on
  the new, and checks the edge at which each of its 50 products begins.
  Bench 16 of 16 (top) and 15 of 15 (tile), coverage 100% of lines and
  branches at both levels, mutants 29 of 30 and 20 of 20 at both
  levels, the four-state reset run and the gate-level bench (24 of 24)
  passed on it.
- Closed: **the documents** (issue 25): the fill slice at a core reset,
  the throughput budget as an estimate (21 of 1,000 seeds over 380
  cycles at the ports, at worst 393), `ERROR` set at the decision, the
  latencies of `BUSY`, `DONE` and `ABORTED`, `irq`'s cycle, `LAST_CYCLES`
  in port terms, and the overlap that clears the packet-open bits.
- Closed: **the top laid out again.** Run R25 (a fresh clone, the tile's
  views as they were) failed twice: the route ECO put one register behind
  two clock split buffers, so the clock ECO could not bring the array
  skew under 111.2 ps at SS (LR-24), and a resized flop landed under an
  untouched net's wire, a short that only sign-off saw (LR-25). Both are
  fixed in the flow, and R26, which reruns the route ECO and later
  stages from R25's detailed route, read SIGNOFF PASS at the top (30
  checks) with setup +24.0 ps at SS and hold +10.0 ps at FF, `make
  margins` passed at both levels, and `make skew` read 70.9 ps at SS
  and 56.9 ps at FF (tile clock pin window 21.0 ps at SS). The tile's
  sign-off in R26's clone read SIGNOFF PASS (27 checks, setup +24.1 ps,
  hold +10.0 ps, R21's figures); the top's `levels` check had read the
  same verdict from R25's clone, whose tile files are the same. Flat
  timing, the line-up, scan shift (49,122 of 49,122 flops) and the
  outline check passed; the final floorplan check failed on the strip
  utilization alone.
- Open: **release 1.0.1** (issue 17, deferred). Its build R24 used the
  RTL with the three faults, was lost with the machine and was never
  signed off. R27 is a clean build of `225f38b` with `make signoff
  SIGNOFF_ARGS=--record`, but `make handoff` and `--release` were not
  run on it, so it is not a release build.
- Release 1.0's rebuild failed. A rebuild of release 1.0's build commit
  (`47131ae`, with `2250dac`'s design and scripts) on a second machine of
  the same kind, which the project did not run itself, failed the top's
  sign-off on slack (setup at SS -5.867 ps, from `core_rst_n`, against
  R20's +5.879 ps), and `make skew` failed at 108.5 ps at SS against 100
  ps (R20: 97.9 ps). The causes are removed: `core_rst_n` is registered
  at its pin (LR-21), the top's global route settles again (LR-22), a
  clock ECO balances the tile branch on routed wires (LR-23), and the
  margins of the Specification (Closure margins: +10 ps setup, +5 ps
  hold, 85 ps of array skew) are checked by `make margins` and `make
  skew`.

### Release 1.0

**Release 1.0 is made**, at commit `2250dac`, tagged `v1.0`. Its build,
run R20, is one build from a clean checkout (runs/r20_release_build.rst,
release note doc/release_1.0.rst), and both levels are **signed off** in
it:

- `svu_tile`: SIGNOFF PASS in its whole run of `make signoff` (27
  checks) and with `--release` (28 checks).
- `svu_top`: SIGNOFF PASS in its whole run (30 checks, among them
  `levels` on the tile's PASS) and SIGNOFF PASS (31 checks) with
  `--release`.
- The project's own checks on the same build: flat timing of the whole
  array in both modes at SS and FF, array skew, the pin line-up, the scan
  shift simulation, the four-state reset run, the outline check and the
  hand-off views' read-back passed; the final floorplan check passed at
  the tile and failed at the top only on the listed strip utilization.

R20 cloned commit `7e3587d` with an empty build folder and ran `make
signoff SIGNOFF_ARGS=--record`; its flows ran to GDS there in one working
session. In the next, the clone was fast-forwarded to `2250dac` and
`make` went on from its saved stages: only the post-route stage
`9_power_eco` ran again (its rewritten script wrote a byte-identical
database). The sign-off runs, own checks
and `make handoff RUN=R20` ran at `2250dac`. The commits after it change
only `README.md`, `doc/` and `runs/`.

## Targets and results

Every figure is from run R27, both levels built and signed off at commit
`225f38b`, unless a row names another source. The tile's figures equal
R21's, since its final database is the same. The bench, coverage and
mutant figures hold for the RTL that R27 builds. Release 1.0's figures (run R20) are in doc/release_1.0.rst.

| Target | Limit | Result | Source |
| --- | --- | --- | --- |
| Benchmark product, 48 x 512 at 50%, two vectors, fixed seed | at most 380 cycles | 364 cycles (`bench_matvec_cycles`); the model gives 357 without the result slice's cycle; at the ports 21 of seeds 0 to 999 (2.1%) exceed 380, at worst 393 (seed 36) | bench `workload`; the model's figures from `make model-report`; the seeds from `scripts/throughput_sweep.py` on the RTL of `e867b5c` and of R26 (R27's RTL), the same for every seed (Design review, RV-7) |
| Bench on the RTL, both levels | every run passes | 16 of 16 (top), 15 of 15 (tile), twelve runs | sign-off `bench` |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% at both levels (top 804 lines, 345 branches; tile 376 and 126) | sign-off `coverage` |
| Mutants | 26 of 30 and 14 of 20 caught | top 29 of 30 and 20 of 20 control mutants, one set aside and one proved equivalent, the survivor listed in `doc/verification.rst`; tile 29 of 30 and 20 of 20 | sign-off `mutants` |
| No unknown control output after reset | none | none in 1,242 samples (Icarus, from all-X flops) | `make reset-x` |
| Gate-level bench | every run passes | top 24 of 24 (twelve runs on the synthesised and the final netlist, four starts each); tile 24 of 24 | sign-off `gatesim` |
| Tile setup and hold at SS, TT and FF, both modes | no violation | func: setup +24.1 ps at SS, +115.2 at TT, +165.9 at FF; hold +14.6 ps at SS, +11.3 at TT, +10.0 at FF; scan_shift: setup +3,670.2 ps at SS, hold as in func | tile sign-off, `make margins` |
| Top setup and hold at SS, TT and FF, both modes | no violation | func: setup +25.9 ps at SS, +169.6 at TT, +234.6 at FF; hold +21.8 ps at SS, +16.0 at TT, +10.0 at FF (+9.96); scan_shift: setup +5,916.8 ps at SS, hold as in func | R27 |
| Closure margins at sign-off's count, SS and FF, both modes, both levels | setup at least +10 ps, hold at least +5 ps | met at both levels (worst: setup +24.1 ps in the tile, hold +10.0 ps) | `make margins` |
| Signal slew and clock slew | 250 ps; 60 ps at TT on register clock pins | top worst 245.0 ps at SS, 0 pins over, tile 225.0 ps; clock slew 46.7 ps at TT at the top (0 of 6,242 pins over), 24.4 ps in the tile | R27 |
| Port-register skew | at most 50 ps | top 15.6 ps at SS, 12.5 ps at FF (core), 4.9 ps (lite); tile 10.4 ps at SS, 14.7 ps at FF | R27 |
| Flat timing of the array, SS and FF, func and scan_shift | no violation | all four runs passed: func at SS setup +27.8 ps, hold +15.9 ps; scan_shift at SS +5,885.3 and +27.2 ps; func at FF +210.2 and +10.0 ps; scan_shift at FF +6,385.7 and +10.0 ps; tile-to-tile hold at least +187.2 ps at SS and +74.7 ps at FF | `make flat-timing` |
| Clock skew across the array, and the tile clock pins' window | at most 100 ps (margin 85 ps); window at most 30 ps, window and derate at most 58 ps | 67.6 ps at SS and 70.9 ps at FF over all 49,012 registers (top alone 63.8 and 43.3 ps); tile clock pin window 27.3 and 25.2 ps, window and derate 54.4 and 44.9 ps | `make skew` |
| Scan shift through every chain | every chain | tile 4 chains of 1,340 flops; top 35 chains, 49,122 of 49,122 flops (270 s) | `make scan-shift` |
| Tile size | 6 to 8 lanes | 6 lanes, 37,275 cells routed; the plan's 25,000 is corrected in the Specification (Cell count) | R27 |
| SLVT share | at most 35% | tile 27.2%, top 7.5% (2,338 of 31,353 cells) | R27 |
| Utilization | tile 57%, top strip 52% | tile 63.0% routed; top strip 39.6%, **missed**, against a bound of 40.0% that the upright SRAMs set | final floorplan check; signoff/pending |
| Outline | about 3:2, channels at most 10 um; die area at most 8,800 and 122,340 um2 | 424.008 x 288.522 um (1.47:1, 122,335.6 um2), tile 96.120 x 91.530 um (8,797.9 um2), channels 9.72 and 9.99 um | `make check-outline`, `doc/outline.rst` |
| Neighbour pins face each other, unused chain ends tied | every net | 1,538 nets pin to pin, 17 tie-offs | `make lineup` |
| Static IR drop | 1% tile, 2% top | tile 0.30% (2.1 mV); top VDD 0.959% (6.7 mV), VSS 1.922% (13.5 mV) | R27 |
| Power at TT in the workload | none set | tile 10.08 mW; top 148.7 mW with each tile counted at its own run's power and the SRAMs at 36 mW | R27 |
| DRC and LVS | no class beyond a stock block's | tile and top: no marker beyond the stock classes (tile 11,872 markers, top 182,710), LVS clean | R27 |
| Hand-off views | every view, read back | not run on R27; release 1.0's 19 files in doc/release_1.0.rst | `make handoff RUN=R20` |

The sign-off command checks DRC on a sample of windows: 36 of the tile's
100 and 250 of the top's 1,247.

## What is open

- Release 1.0.1 (issue 17, deferred) is not made: R27 ran `make signoff
  SIGNOFF_ARGS=--record` on a clean build of `225f38b`, but `make
  handoff` and `--release` were not run.
- The top's build does not repeat byte for byte. Its clock tree stage
  has two outcomes from the same inputs, one mirrored instance apart,
  and load on the machine selects one (R25 and R27 took one each; the
  cause inside the tool was not found). The later stages then differ:
  R26 and R27 differ by up to 20 ps of setup at FF and 3.3 ps of hold at
  SS, so a rebuild's figures can move by that much.
- The top's worst signal slew at SS is 245.0 ps against the limit of 250
  ps (R27; R26: 233.8 ps).
- The top strip's utilization misses 52% (39.6%), because the SRAMs must
  stand upright in a FinFET process (Specification, Floorplan); its bound
  is 40.0%. It is listed in `signoff/pending`; the command does not
  judge it, and the top's final floorplan check fails on it, so `make
  signoff` exits with status 2.
- The top's VSS drop passes by 0.08 points (1.922% against 2%, 13.5 mV),
  worst at activation SRAM 0, (13.5, 24.2) um.
- At SS the top's own registers set the array's skew (407.1 to 471.0 ps
  in `make skew`, the tiles' registers 403.3 to 457.5 ps); the route
  ECO's clock split buffers on the result collector's tile 3 words hold
  its latest registers.
- The tile's port registers were not moved ahead of the mean arrival.
  In run R13 they sat within -8.8 and +13.4 ps of it at FF, which the
  tile's own check carries; this was not measured again.
- 21 of 1,000 seeds (0 to 999) of the benchmark's random matrix exceed
  380 cycles at the ports with the decoder as built, at worst 393 cycles
  (seed 36), measured by `scripts/throughput_sweep.py` (Design review,
  RV-7).
- The bench checks the begin edge of a start that waits for the fill
  unit only in `fill_start`, whose model of the fill unit leaves out core
  resets.
- DRC is checked on a sample of windows at both levels. The top's
  markers in the stock classes, which the command does not judge, number
  182,710 in R27 (R26: 182,753; R20: 183,967); most are V7.M8.AUX.2, the vias from the
  M7 straps to the M8 mesh.
- The SRAMs' views are typical only and derated 10% at SS and FF, so
  timing through an SRAM and every power figure with the SRAMs are
  estimates; the GDS holds the SRAMs as empty cells (Integration,
  Estimates).

## RTL freeze

The RTL was frozen at commit `c60cf16`, after the first full pass of both
levels. The last changes before it came from run reports: the raw reset
no longer drives the sequencer's parameter loads (run R07, Design review
LR-2), and the result port's ready no longer reaches the enable of the
output register's clock gate (run R11). Three changes came after the
freeze: two-entry register slices at the fill and result ports, with run
R12 as its reason (commit `0fd403f`, Design review LR-11), a register
at the `core_rst_n` pin, with the failed rebuild of release 1.0 as its
reason (commit `0d6951a`, Design review LR-21), and the mend of three
faults of the fill and start path, with a failing bench run as its reason
(commit `8741ba9`, Design review FS-1 to FS-3). After each the bench,
coverage, mutants and the reset run were run again. The outline of both levels, the
tiles' and SRAMs' placement and the south-edge pin order of the fabric
router are written down in `doc/outline.rst`. From here on an RTL change
needs a reason from a report, a review or a failing test.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| `rtl/` | SystemVerilog of the tile (`rtl/tile`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `tb/` | the self-checking top-level testbench and the SRAM simulation models |
| `model/` | the bit-exact reference model, the weight packer and the performance model |
| `tests/cases/` | test images that `python3 -m model.gen_cases` generates |
| `constraints/` | SDC of both levels, by mode |
| `flow/` | synthesis settings and the OpenROAD stages of both levels |
| `signoff/` | the sign-off configuration and the specification's locked limits |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | specification, interface, integration note, design review and verification |
| `runs/` | the runs table, the run records and the layout picture |

## Tools

The project needs the machine's `signoff` command, which is its sign-off,
and OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys, Verilator, Icarus
Verilog, KLayout and Python 3 with NumPy. Only a SIGNOFF PASS of `signoff`
counts as signed off.

## Test command

```sh
make test
```

It runs the model's tests, the four-state reset simulation, the bench and
coverage at both levels and the mutant draw through `signoff`, the tile's flow through
global placement with its constraint and floorplan checks, the top's
synthesis against the tile's views, and `signoff --early` at both levels,
and ends with a line of passed and failed steps. `.ci/run` calls it. From
a clean checkout it takes about 20 minutes, the flow running beside the
sign-off steps. A fresh clone of commit `0270ccf` (the RTL, the twelve
bench runs and the flow of runs R26 and R27) with an empty home folder
passed all eleven steps in 14 minutes (05:03 to 05:17 on 24 December). The step `bump_sources` checks that the
drop analysis's feed points in `signoff/svu_top.toml` equal what
`scripts/bump_sources.py` writes.

## Physical flow

`make -f flow/Makefile tile-final` builds the tile to GDS (synthesis,
floorplan, power grid, scan swap, global placement with stitching,
placement, clock tree, global route, detailed route, fill and GDS), and
`tile-abstract` writes its LEF and its Liberty at SS, TT and FF, one corner
a session. `top-final` builds the top against those views. The tile's
stages run at 10 threads and the top's at 14, the counts that the flow
pins, and a stage reruns only when the content of its inputs or settings
changes. The top's route ECO repairs slew, clock leaves, hold and setup on
the routed database in three passes, each in a session of its own that
starts from the previous pass's extracted parasitics and reroutes only the
nets that it touched; the last passes size cells rather than add nets,
since the resizer reads a net that it makes as an ideal wire. A last route
stage (`9_route_layers`) routes again, on M5 to M7 and with every other
net held, the nets whose loads still see over 225 ps and the register
clock leaves over 50 ps at SS or FF. The top's clock ECO (`9_clock_eco`,
`flow/svu_top/clock_eco.tcl`) then sets the threshold voltage of the
tile branch's buffers by the array skew that each choice gives on the
routed wires, swapping cells in place and routing no net again
(Specification, Clock trees), and `9_route_markers` routes again the nets
of any marker left, with the nets whose M1 or M2 wire lies within 17 nm
of another cell's shapes (`flow/scripts/cell_shorts.py`, Design review
LR-25); it fails if such a wire remains. A stage after it (`9_power_eco`)
adds VSS lines on M8 and M9 along the die's lower and left edges and
beside each VSS bundle of the mesh, with no signal routed again (Design
review, LR-20). `make scan-shift`,
`make flat-timing` and `make skew` run the project's own checks on the
final netlists and the sign-off runs' parasitics, and `make signoff`
builds both levels and runs the sign-off command and every own check.
`make handoff RUN=Rnn` gathers the hand-off views of both final databases
in `build/handoff`, reads them back with `scripts/check_views.py` and lists
them in a manifest (Integration, Hand-off views). `make pin-order` writes
the top's south-edge pin order for the fabric router from its final
database, and sign-off compares it with the committed
`doc/pin_order_svu_top.csv` (generated).

## Rebuilding and handing off

From a clean checkout of the release commit, with `build/` empty:

```sh
make signoff SIGNOFF_ARGS=--record   # both levels to GDS, both sign-off runs, every own check
make handoff RUN=R20                 # views in build/handoff, read back, MANIFEST.csv
signoff run signoff/svu_tile.toml --release --out build/signoff/svu_tile.release
signoff run signoff/svu_top.toml --release --out build/signoff/svu_top.release
```

`make signoff` takes six to seven and a half hours on 15 cores (R20: 356 minutes,
the flows 241 and the sign-off runs and own checks 115; R18: 446) and exits with status 2, since the top's final floorplan check
fails on the listed strip utilization; every later check in its list
still runs. The top's `--release` run needs the tile's whole sign-off run
in `build/signoff/svu_tile` for its `levels` check.
