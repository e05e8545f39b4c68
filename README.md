# aradus-svu: cross-lane sparse INT8 vector unit

The unit multiplies a bitmap-compressed INT8 weight matrix of 48 rows by
two INT8 token vectors of up to 1,024 columns and returns two exact INT32
sums for every row. It is built in the ASAP7 kit for a 1.0 GHz core clock
from eight copies of one hardened lane tile (`svu_tile`, six lanes) and a
top level (`svu_top`) that holds the feeders, six 256x128 weight SRAMs, two
256x64 activation SRAMs, a 256-bit AXI4-Stream fill port, a 256-bit
AXI4-Stream result port and the AXI4-Lite registers.

![Routed top level of run R15 before its route ECO: eight tiles in two rows above the strip of SRAMs (ACT: activation SRAM) and feeder logic](runs/top_routed_r15.png)

The tile is **signed off**; the top is **not**. The tile's run R13 (flow of
commit `5e6dbf5`, sign-off configuration of commit `1f36a76`) ended
SIGNOFF PASS after the hop's hold budget was derived again from the top's
clock tree (Specification, Timing budgets at the tile ports). The top's
last whole sign-off run is still R11 (commit `2694247`, SIGNOFF FAIL). Its
next builds, R14 and R15, take the stream slices at the fill and result
ports (commit `0fd403f`, the only RTL change since the freeze), a new
clock tree stage, the scan-wire budget, the SRAM spacing that removes the
router's marker, corridors at the SRAM pin edges and the incremental
route ECO stage; see What is open for how far they have come.

## Targets and results

Figures from the runs named in `runs/index.rst`, each with its commit.
The bench, coverage and mutant figures hold for the RTL of commit
`0fd403f`.

| Target | Limit | Result | Run |
| --- | --- | --- | --- |
| Benchmark product, 48 x 512 at 50%, two vectors, fixed seed | at most 380 cycles | 364 cycles (`bench_matvec_cycles`); the model gives 357 without the result slice's cycle, and 387 for one of 50 other seeds | bench `workload`; R13 |
| Bench on the RTL, both levels | every run passes | 15 of 15 (top), 14 of 14 (tile) | R13; `doc/verification.rst` |
| Coverage of the RTL | 90% of lines and branches | 100% and 100% at both levels (top 786 lines, 330 branches) | R13; `doc/verification.rst` |
| Mutants | 26 of 30 and 14 of 20 caught | 28 of 30 and 20 of 20, one proved equivalent; the two survivors are listed in `doc/verification.rst` | `make mutants`, R13 |
| No unknown control output after reset | none | none (Icarus, from all-X flops) | `make reset-x` on `0fd403f` |
| Gate-level bench | every run passes | tile 22 of 22; top 11 of 22 in R11, **missed** (four SRAMs clocked through clock gates, fixed in the clock tree stage) | R13, R11 |
| Tile setup and hold at SS, TT and FF, both modes | no violation | func: setup +11.9 ps at SS, +111.4 at TT, +163.6 at FF; hold +12.5 ps at SS, +8.4 at TT, +3.0 at FF; scan_shift: setup +3,670.2 ps at SS, hold as in func | R13 |
| Top setup and hold at SS and FF, both modes | no violation | R11 (last sign-off run): setup -42.7 ps at SS, hold -6.9 ps at FF, **missed**; R15 in the flow's own timing after its route ECO: setup +9.7 ps at SS and +164.7 ps at FF, hold +8.7 and +9.9 ps, not yet signed off | R11; R15 |
| Flat timing of the array, SS and FF, func and scan_shift | no violation | R11 layouts: every tile-to-tile, feedthrough and core/lite crossing path met; hold misses at a few top inputs, worst -25.1 ps, **missed** | `make flat-timing`, R11 |
| Clock skew across the array, and the tile clock pins' window | at most 100 ps; window at most 30 ps, window and derate at most 58 ps | R11: 185.7 ps at SS and 133.2 ps at FF, window 74.2 and 46.8 ps, **missed**; the new tree gave a modelled spread of 47 ps and a 3 ps window on R12's placement | `make skew`, R11 |
| Scan shift through every chain | every chain | tile 4 x 1,340 flops on R13's final netlist; top 35 chains and 48,060 flops on R11's | `make scan-shift`, R13, R11 |
| Tile size | 6 to 8 lanes | 6 lanes, 37,223 cells routed; the plan's 25,000 is corrected in the Specification (Cell count) | R13 |
| SLVT share | at most 35% | tile 27.2%, top 8.8% | R13, R11 |
| Utilization | tile 57%, top strip 52% | tile 63.0% routed; top strip 37.7%, **missed**, against a bound of 40.0% that the upright SRAMs set | R13, R11; signoff/pending |
| Outline | about 3:2, channels at most 10 um; die area at most 8,800 and 122,340 um2 | 424.008 x 288.522 um (1.47:1), tile 96.120 x 91.530 um (8,797.9 um2), channels 9.72 and 9.99 um | R11, R13, `doc/outline.rst` |
| Neighbour pins face each other, unused chain ends tied | every net | 1,538 nets pin to pin, 17 tie-offs (`make lineup`) | R11 routed top |
| Static IR drop | 1% tile, 2% top | tile 0.30% (2.1 mV) at 10.1 mW; top not measured yet | R13 |
| DRC and LVS | no class beyond a stock block's | tile: no marker beyond the stock classes, LVS clean; top (R11): LVS clean, one M4 spacing marker from the router | R13, R11 |

The sign-off command checks DRC on a sample of windows: 36 of the tile's
100 in R13 and 250 of the top's 1,247 in R11.

## What is open

- The top's build. Run R14 (commit `e74c6d9`) reached 0 overflow at
  global route only after 35 extra passes and 92 minutes, with 713,000 um
  of wire against 534,000 um on R12's placement: the port slices stood in
  the channels between the SRAMs' pin edges, read-data nets of weight
  SRAM 2 took fivefold detours, and setup missed by 159.2 ps at SS (-46.5
  ps on the same path with placement parasitics). Its detailed route was
  stopped in the second pass. Run R15 (commit `0d6a645`) keeps a 5 um
  corridor beside each SRAM's pin edge free of placed logic: its global
  route needed 16 extra passes, 558,000 um of wire and 25 minutes, and
  ended at -20.4 ps of setup (all from `core_rst_n`) and +3.2 ps of hold.
  Its detailed route ended with 0 violations (the activation SRAMs' M4
  marker is gone) and +9.8 ps of setup at SS. The route ECO stage then
  met setup and hold at both corners in the flow's timing (+9.7 and +8.7
  ps at SS, +164.7 and +9.9 ps at FF) but left one M2 short in its
  reroute, so it failed and no GDS or sign-off run of R15 exists yet.
- The top's clock insertion is still about 420 to 490 ps at SS: the tree
  builder's own delay chain at the register root and the delay cells that
  balance the tile branch stay in it, and the 5% derates on that length
  cost the long paths across the strip setup margin.
- Array skew and flat timing on a built array with the new tree, power
  and IR of the top, and the top's record baseline: all wait for R14.
- The top strip's utilization misses 52%, because the SRAMs must stand
  upright in a FinFET process (Specification, Floorplan).
- The tile's port registers were not moved ahead of the mean arrival.
  They sit within -8.8 and +13.4 ps of it at FF, which the tile's own
  check carries.
- One seed in 50 of the benchmark's random matrix exceeds 380 cycles in
  the model with the decoder as built (Design review, RV-7).

## RTL freeze

The RTL was frozen at commit `c60cf16`, after the first full pass of both
levels. The last changes before it came from run reports: the raw reset
no longer drives the sequencer's parameter loads (run R07, Design review
LR-2), and the result port's ready no longer reaches the enable of the
output register's clock gate (run R11). One change came after the freeze,
with run R12 as its reason: two-entry register slices at the fill and
result ports (commit `0fd403f`, Design review LR-11), after which the
bench, coverage, mutants and the reset run were run again. The outline of both levels, the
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
sign-off steps. A fresh clone of commit `e74c6d9` with an empty home
folder passed all ten steps in about 20 minutes, on a machine busy with
the top's global route.

## Physical flow

`make -f flow/Makefile tile-final` builds the tile to GDS (synthesis,
floorplan, power grid, scan swap, global placement with stitching,
placement, clock tree, global route, detailed route, fill and GDS), and
`tile-abstract` writes its LEF and its Liberty at SS, TT and FF, one corner
a session. `top-final` builds the top against those views. The tile's
stages run at 10 threads and the top's at 14, the counts that the flow
pins, and a stage reruns only when the content of its inputs or settings
changes. The top's route ECO stage repairs timing on the routed database
and reroutes only the nets that it touched. `make scan-shift`,
`make flat-timing` and `make skew` run the project's own checks on the
final netlists and the sign-off runs' parasitics, and `make signoff`
builds both levels and runs the sign-off command and every own check.
`make handoff RUN=Rnn` gathers the hand-off views of both final databases
in `build/handoff`, reads them back with `scripts/check_views.py` and lists
them in a manifest (Integration, Hand-off views). `make pin-order` writes
the top's south-edge pin order for the fabric router from its final
database, and sign-off compares it with the committed
`doc/pin_order_svu_top.csv` (generated).
