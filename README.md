# aradus-svu: cross-lane sparse INT8 vector unit

The unit multiplies a bitmap-compressed INT8 weight matrix of 48 rows by
two INT8 token vectors of up to 1,024 columns and returns two exact INT32
sums for every row. It is built in the ASAP7 kit for a 1.0 GHz core clock
from eight copies of one hardened lane tile (`svu_tile`, six lanes) and a
top level (`svu_top`) that holds the feeders, six 256x128 weight SRAMs, two
256x64 activation SRAMs, a 256-bit AXI4-Stream fill port, a 256-bit
AXI4-Stream result port and the AXI4-Lite registers.

![Top level after placement in run R05: eight tiles in two rows above the SRAM strip](runs/top_placed.png)

The design is **not signed off**. This is the state after the first
placement of both levels; routing, the clock trees and the sign-off runs
come next.

## Targets and results

Figures from runs at commits named in `runs/index.rst`; the bench figures
hold for commit `914b8da`.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Benchmark product, 48 x 512 at 50%, two vectors, fixed seed | at most 380 cycles | 363 cycles (`bench_matvec_cycles`); the model gives 357, and 387 for one of 50 other seeds | bench `workload`; runs/r02_first_bench.rst |
| Bench on the RTL, both levels | every run passes | 11 of 11 | `signoff --only lock,design,bench`; runs/r02_first_bench.rst |
| Mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 20 of 20; the survivor changes nothing at the ports | R03, runs/r03_mutants.rst |
| No unknown control output after reset | none | none (Icarus, from all-X flops) | `make reset-x` |
| Tile setup slack at SS, placed | -50 ps or better | +54.5 ps, ideal clocks | R04 and R05 (clean rebuild) |
| Top setup slack at SS | reported | +43.6 ps placed (R05); -1461 ps at global route (R04) | R05, R04 |
| Tile size | about 25,000 cells planned, 6 to 8 lanes | 6 lanes, 33,789 cells synthesized, 33,960 placed | R01, R04 |
| SLVT share | at most 35% | tile 27.5%, top 3.3% | R05 |
| Utilization | tile 57%, top strip 52% | tile 57.7%; top strip 35.5%, **missed** (upright SRAMs) | R04; signoff/pending |
| Outline | about 3:2, channels at most 10 um | 424.008 x 288.522 um (1.47:1), channels 9.72 and 9.99 um | R04 |
| Neighbour pins face each other, unused chain ends tied | every net | 1,538 nets pin to pin, 17 tie-offs (`make lineup`) | R04 placed top |
| Setup and hold at SS and FF, signed off | no violation | not run | |
| Clock skew across the array | at most 100 ps | not run (no clock tree yet) | |
| Static IR drop | 1% tile, 2% top | not run | |
| DRC and LVS | clean | not run | |

## What is open

- Clock trees, routing, GDS and the whole sign-off run at both levels. No
  level has a sign-off verdict yet.
- The top's routed timing: synthesis merged the per-tile weight-valid
  registers into one that drives every tile through a die-long net, and no
  repair runs after global route. The second global route (R05) was
  stopped before it converged.
- The top strip's utilization misses 52%, because the SRAMs must stand
  upright in a FinFET process (Specification, Floorplan).
- One seed in 50 of the benchmark's random matrix exceeds 380 cycles in
  the model with the decoder as built (Design review, RV-7).
- Coverage, gate-level runs, the scan shift simulation and flat timing of
  the array.
- The south-edge pin order and the die outline are written down at RTL
  freeze, which has not been declared.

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

It runs the model's tests, the four-state reset simulation, the bench at
both levels and the mutant draw through `signoff`, the tile's flow through
global placement with its constraint and floorplan checks, the top's
synthesis against the tile's views, and `signoff --early` at both levels,
and ends with a line of passed and failed steps. `.ci/run` calls it. From
a clean checkout it takes about 22 minutes on 12 threads, the flow running
beside the sign-off steps.
