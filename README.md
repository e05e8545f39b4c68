# aradus-svu: cross-lane sparse INT8 vector unit

The unit multiplies a bitmap-compressed INT8 weight matrix of 48 rows by
two INT8 token vectors of up to 1,024 columns and returns two exact INT32
sums for every row. It is built in the ASAP7 kit for a 1.0 GHz core clock
from eight copies of one hardened lane tile (`svu_tile`, six lanes) and a
top level (`svu_top`) that holds the feeders, six 256x128 weight SRAMs, two
256x64 activation SRAMs, a 256-bit AXI4-Stream fill port, a 256-bit
AXI4-Stream result port and the AXI4-Lite registers.

![Routed top level of run R11: eight tiles in two rows above the strip of SRAMs and feeder logic](runs/top_routed.png)

The design is **not signed off**. Both levels have now been through every
stage to GDS and through a whole sign-off run. The tile's run R10 (commit
`2694247`) ended SIGNOFF OPEN: every check passed but slack, which misses
at the tile's input ports (Design review, LR-1). The top's first routed
layout (run R11, same commit) ended SIGNOFF FAIL: four SRAMs were clocked
from leaf nets below clock gates, which fails equivalence, the gate-level
runs and, through the workload, power and IR. Slack, slews, clock slew
and port skew and one router marker fail too, and the tile's open verdict
leaves the top's levels check open. The fixes that need no new layout are in the configuration, the SDC
and the clock tree stage, and the top awaits its next build. The RTL is
frozen at commit `c60cf16` (see RTL freeze below).

## Targets and results

Figures from the runs named in `runs/index.rst`, each with its commit.
The bench, coverage and mutant figures hold for the frozen RTL.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Benchmark product, 48 x 512 at 50%, two vectors, fixed seed | at most 380 cycles | 363 cycles (`bench_matvec_cycles`); the model gives 357, and 387 for one of 50 other seeds | bench `workload`; runs/r02_first_bench.rst |
| Bench on the RTL, both levels | every run passes | 15 of 15 (top), 14 of 14 (tile) | `signoff --only lock,design,bench`, R10, R11 |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% at both levels | `make coverage`, R10, R11 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20 on the frozen RTL; the survivor changes nothing at the ports | `make mutants` |
| No unknown control output after reset | none | none (Icarus, from all-X flops) | `make reset-x` |
| Gate-level bench | every run passes | tile 22 of 22; top 11 of 22, **missed** (four SRAMs clocked through clock gates) | R10, R11 |
| Tile setup and hold at SS and FF, both modes | no violation | func: setup -14.8 ps at SS (`weight_data[15]`) and +158.8 ps at FF, hold +10.3 ps at SS, -15.9 ps at TT and -33.7 ps at FF (481 chain-input and feedthrough endpoints); scan_shift: setup +3,643.7 ps at SS, hold as in func; **missed** | R10; signoff/pending |
| Top setup and hold at SS and FF, both modes | no violation | func: setup -42.7 ps at SS (`result_tready` to the result gate, changed in the RTL since) and +169.7 ps at FF, hold +23.6 ps at SS and -6.9 ps at FF (one scan input); scan_shift: setup +5,896.3 ps at SS, hold -6.9 ps at FF; **missed** | R11; signoff/pending |
| Flat timing of the array, SS and FF, func and scan_shift | no violation | every tile-to-tile, feedthrough and core/lite crossing path met (tile-to-tile hold at least +177.0 ps at SS and +70.2 ps at FF, setup at least +302.1 ps at SS); overall setup +6.1 ps (SS func); hold misses at a few top inputs and scan inputs, worst -25.1 ps (SS scan_shift, `core_rst_n`) and -6.9 ps (FF func), **missed** | `make flat-timing`, R11 |
| Clock skew across the array | at most 100 ps | 185.7 ps at SS, 133.2 ps at FF, **missed** (the top's own registers spread 184.1 ps; each tile 27.5 ps) | `make skew`, R11 |
| Scan shift through every chain | every chain | tile 4 x 1,340 flops, top 35 chains and 48,060 flops, on the final netlists | `make scan-shift`, R10, R11 |
| Tile size | about 25,000 cells planned, 6 to 8 lanes | 6 lanes, 37,522 cells routed | R10 |
| SLVT share | at most 35% | tile 27.0%, top 8.8% | R10, R11 |
| Utilization | tile 57%, top strip 52% | tile 63.4% routed; top strip 37.7%, **missed** (upright SRAMs) | R10, R11; signoff/pending |
| Outline | about 3:2, channels at most 10 um | 424.008 x 288.522 um (1.47:1), tile 96.120 x 91.530 um, channels 9.72 and 9.99 um | R11, `doc/outline.rst` |
| Neighbour pins face each other, unused chain ends tied | every net | 1,538 nets pin to pin, 17 tie-offs (`make lineup`) | R11 routed top |
| Static IR drop | 1% tile, 2% top | tile 0.26% (1.8 mV) at 10.1 mW; top not measured (the workload fails on its netlist) | R10, R11 |
| DRC and LVS | no class beyond a stock block's | tile: no marker beyond the stock classes, LVS clean; top: LVS clean, one M4 spacing marker from the router | R10, R11 |

## What is open

- The top's next build, which takes the frozen RTL, the clock tree fix
  for the SRAM clock pins, the SDC fix for chain 34 and the configuration
  entries for crossings and unused AXI4-Lite bits. Its trial (R12) reached
  global route with every SRAM on a free leaf net and hold met, and a new
  setup miss of 128.5 ps from `fill_tvalid` behind a shared hold cell.
  Every other top miss below was measured on run R11.
- Tile hold at the chain inputs and the scan feedthrough (-33.7 ps at FF)
  and setup at `weight_data[15]` (-14.8 ps): the kit's hold cells are 2.6
  to 3 times slower at SS than at FF, so the hold budget of the ports
  costs more setup than their setup budget leaves. Flat timing shows at
  least 177 ps of hold margin on every real tile-to-tile hop (Design
  review, LR-1).
- Array skew of 185.7 ps at SS, against 100 ps, from the top's own tree
  (its gated branches) and 73 ps between the tiles' clock pins.
- Top slews on the scan wires into the south tiles (505 ps), clock slew
  (98.6 ps at TT) and port-register skew (65.4 ps), flat hold on a few
  scan and register endpoints, and the router's one M4 marker next to
  activation SRAM 0. The route ECO stage that reroutes the marked net
  reran the router over the whole top and is off.
- The top strip's utilization misses 52%, because the SRAMs must stand
  upright in a FinFET process (Specification, Floorplan).
- One seed in 50 of the benchmark's random matrix exceeds 380 cycles in
  the model with the decoder as built (Design review, RV-7).

## RTL freeze

The RTL was frozen at commit `c60cf16`, after the first full pass of both
levels. The last changes before it came from run reports: the raw reset
no longer drives the sequencer's parameter loads (run R07, Design review
LR-2), and the result port's ready no longer reaches the enable of the
output register's clock gate (run R11). The outline of both levels, the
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
sign-off steps. A fresh clone of commit `ec50cc5` with an empty home
folder passed all ten steps in about 24 minutes, on a machine busy with
two detailed routes.

## Physical flow

`make -f flow/Makefile tile-final` builds the tile to GDS (synthesis,
floorplan, power grid, scan swap, global placement with stitching,
placement, clock tree, global route, detailed route, fill and GDS), and
`tile-abstract` writes its LEF and its Liberty at SS, TT and FF, one corner
a session. `top-final` builds the top against those views. Every stage
runs at 14 threads, the count that the flow pins, and reruns only when the
content of its inputs or settings changes. `make scan-shift`,
`make flat-timing` and `make skew` run the project's own checks on the
final netlists and the sign-off runs' parasitics, and `make signoff`
builds both levels and runs the sign-off command and every own check.
