# aradus-svu: cross-lane sparse INT8 vector unit

The unit multiplies a bitmap-compressed INT8 weight matrix of 48 rows by
two INT8 token vectors of up to 1,024 columns and returns two exact INT32
sums for every row. It is built in the ASAP7 kit for a 1.0 GHz core clock
from eight copies of one hardened lane tile (`svu_tile`, six lanes) and a
top level (`svu_top`) that holds the feeders, six 256x128 weight SRAMs, two
256x64 activation SRAMs, a 256-bit AXI4-Stream fill port, a 256-bit
AXI4-Stream result port and the AXI4-Lite registers.

![Top level after placement: eight tiles in two rows above the SRAM strip](runs/top_placed.png)

The design is **not signed off**. This is the state after the first
placement of both levels; routing, the clock trees and the sign-off runs
come next.

## Targets and results

| Target | Limit | Result | Where from |
| --- | --- | --- | --- |
| Benchmark product, 48 x 512 at 50%, two vectors | at most 380 cycles | 363 cycles (`bench_matvec_cycles`) | bench `workload`, commit `d8b02c2`, runs/r02_first_bench.rst |
| Bench runs on the RTL | all pass | 11 of 11, both levels | `signoff --only lock,design,bench`, commit `d8b02c2` |
| Mutants | 26 of 30, 14 of 20 caught | pass, one survivor that no port can see | runs/r03_mutants.rst |
| Tile setup slack at SS, placed | about -50 ps or better | +54.5 ps (ideal clocks) | runs/r04_placement.rst |
| Top setup slack at SS, placed | reported | +11.9 ps (ideal clocks) | runs/r04_placement.rst |
| Tile cells | about 25,000 planned | 33,960 placed (six lanes) | runs/r01_trial_synthesis.rst |
| SLVT share | at most 35% | tile 27.5%, top 4.4% | runs/r04_placement.rst |
| Utilization | tile 57%, top strip 52% | tile 57% at floorplan, top strip about 35% (missed) | runs/r04_placement.rst |
| Setup and hold at SS and FF, signed off | no violation | not run | |
| Clock skew across the array | at most 100 ps | not run (no clock tree yet) | |
| Static IR drop | 1% tile, 2% top | not run | |
| DRC and LVS | clean | not run | |

## What is open

- Clock trees, routing, GDS and the whole sign-off run at both levels.
- The top strip's utilization misses 52%, because the SRAMs must stand
  upright in a FinFET process (Specification, Floorplan).
- Coverage, gate-level runs, the scan shift simulation, the four-state
  reset simulation, flat timing of the array and the pin line-up script.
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

It runs the model's tests, the bench and the mutant draw through
`signoff`, the tile's flow through global placement with its checks, and
`signoff --early` at both levels, and ends with a line of passed and failed
steps. `.ci/run` calls it.
