# aradus-svu: cross-lane sparse INT8 vector unit

The unit multiplies a bitmap-compressed INT8 weight matrix of 48 rows by
two INT8 token vectors of up to 1,024 columns and returns two exact INT32
sums for every row. It is built in the ASAP7 kit for a 1.0 GHz core clock
from eight copies of one hardened lane tile (`svu_tile`, six lanes) and a
top level (`svu_top`) that holds the feeders, six 256x128 weight SRAMs, two
256x64 activation SRAMs, a 256-bit AXI4-Stream fill port, a 256-bit
AXI4-Stream result port and the AXI4-Lite registers.

![Top level after placement in run R05: eight tiles in two rows above the SRAM strip](runs/top_placed.png)

The design is **not signed off**. Both levels now run through clock tree
synthesis and routing. The tile has been routed, filled and streamed to
GDS, and after the fixes that its first sign-off run (R08) called for, its
third whole run (R09, commit `0478ad7`) ended SIGNOFF OPEN: every check
passed but slack, which stays open at the tile's input ports (Design
review, LR-1). The top has been
routed globally with no overflow (R07). Its detailed route reached one
violation and was then stopped by mistake before it wrote its database, so
no routed top, top GDS, top-level sign-off run, flat timing or array skew
figure exists yet.

## Targets and results

Figures from the runs named in `runs/index.rst`, each with its commit.
The bench and coverage figures hold for commit `eb8cdc2`.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Benchmark product, 48 x 512 at 50%, two vectors, fixed seed | at most 380 cycles | 363 cycles (`bench_matvec_cycles`); the model gives 357, and 387 for one of 50 other seeds | bench `workload`; runs/r02_first_bench.rst |
| Bench on the RTL, both levels | every run passes | 15 of 15 (top), 14 of 14 (tile) | `signoff --only lock,design,bench` |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% at both levels | `make coverage`, R08 |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; the survivor changes nothing at the ports | R03, R08 |
| No unknown control output after reset | none | none (Icarus, from all-X flops) | `make reset-x` |
| Gate-level bench | every run passes | tile: 22 of 22 from every initial state, after a fix of the bench's reset monitor (R08 failed them all) | R09 |
| Tile setup and hold at SS and FF, both modes | no violation | setup -14.8 ps (SS, one weight input), hold -33.7 ps (FF, 481 chain-input and feedthrough endpoints), **missed**, in signoff/pending | R08, R09 |
| Tile clock skew, latency | reported | 27.8 ps, 209.5 ps at SS | R09 |
| Top setup at SS | no violation | -122.6 ps at `core_rst_n` at global route; chain ports are false paths in `func` | R07 (flow's report) |
| Clock skew across the array | at most 100 ps | not measured yet (`make skew` needs both sign-off runs) | |
| Flat timing of the array | no violation | not run yet (`make flat-timing`) | |
| Scan shift through every chain | every chain | passes on netlists from the placed databases (4 x 1,340 in the tile, 35 chains and 48,002 flops at the top); not run on final netlists | `make scan-shift` |
| Tile size | about 25,000 cells planned, 6 to 8 lanes | 6 lanes, 33,789 cells synthesized, 37,522 routed | R01, R06 |
| SLVT share | at most 35% | tile 27.0% routed, top 7.9% at global route | R06, R07 |
| Utilization | tile 57%, top strip 52% | tile 57.7% placed, 63.4% routed; top strip 35.5%, **missed** (upright SRAMs) | R04, R06; signoff/pending |
| Outline | about 3:2, channels at most 10 um | 424.008 x 288.522 um (1.47:1), channels 9.72 and 9.99 um | R04, `doc/outline.rst` |
| Neighbour pins face each other, unused chain ends tied | every net | 1,538 nets pin to pin, 17 tie-offs (`make lineup`) | R04 placed top |
| Static IR drop | 1% tile, 2% top | tile 0.26% (1.8 mV) at 10.1 mW; top not run | R09 |
| DRC and LVS | no class beyond a stock block's | tile: no marker beyond the stock classes, LVS clean (R08 had 12,023 markers from dropped router patches); top not run | R09 |

## What is open

- The top's detailed route (about two hours at 6 threads here), GDS and
  its whole sign-off run; flat timing, array skew and the top's scan shift
  on its final netlist, which need them.
- Tile hold at the chain inputs and the scan feedthrough (-33.7 ps at FF):
  the receiving registers are clocked about 50 ps after the mean arrival
  that the ports' -70 ps budget counts from, and the same inputs feed
  setup-critical logic, so delay cells cannot go in (runs/r06_tile_route.rst).
- `core_rst_n` reaches the top's start logic without a register and misses
  setup by 122.6 ps at global route. Registering it would add a cycle to
  the reset timing that the interface states, so it is a change for the
  RTL before freeze.
- RTL freeze has not been declared: the two items above may still call
  for RTL changes. The outline and the south-edge pin order are written
  down in `doc/outline.rst` from the placed databases, with the freeze
  commit left open.
- The top strip's utilization misses 52%, because the SRAMs must stand
  upright in a FinFET process (Specification, Floorplan).
- One seed in 50 of the benchmark's random matrix exceeds 380 cycles in
  the model with the decoder as built (Design review, RV-7).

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
a clean checkout it takes about 22 minutes on 12 threads, the flow running
beside the sign-off steps. A fresh clone of commit `ec50cc5` with an empty
home folder passed all ten steps in about 24 minutes, on a machine busy
with two detailed routes.

## Physical flow

`make -f flow/Makefile tile-final` builds the tile to GDS (synthesis,
floorplan, power grid, scan swap, global placement with stitching,
placement, clock tree, global route, detailed route, fill and GDS), and
`tile-abstract` writes its LEF and its Liberty at SS, TT and FF, one corner
a session. `top-final` builds the top against those views.
`make scan-shift`, `make flat-timing` and `make skew` run the project's
own checks on the final netlists and the sign-off runs' parasitics.
