Top build with the mesh on the bumps and the slew repair
========================================================

Run R16 builds the top again from its power grid (flow of commit
``07cdd48``), with the netlist, the placement settings and the tile views
of run R15, to close the three checks that R15 left open
(runs/r15_top_corridors.rst):

* The M8 and M9 mesh lines are centered on the bumps (Design review,
  LR-17).
* The clock tree's delay buffers and their nets get names of their own, so
  that every stage reads the route's SPEF whole.
* The route ECO repairs slew on the route's parasitics with a 10% margin,
  and gives the registers of a slow clock leaf that lie across a macro from
  its driver a buffer of their own (LR-18).

The stages up to the detailed route ran unchanged from R15 in all but the
grid and the names, and gave nearly the same figures:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - R15 setup WNS, hold WNS at SS
     - R16 setup WNS, hold WNS at SS
   * - clock tree
     - 9 min
     - -20.5, +8.6 ps
     - -20.5, +8.6 ps
   * - global route
     - 30 min
     - -20.4, +3.2 ps
     - -20.0, +9.2 ps
   * - detailed route (0 violations)
     - 88 min
     - +9.8, -22.5 ps
     - +4.9, -36.1 ps

Route ECO
---------

The first ECO (commit ``0d9bf70``) repaired hold with 10 ps more margin
than the earlier stages, to cover the 9.4 ps by which R15's flat timing
read hold at the result collector below the top's own run. It added 2,540
cells, rerouted 5,036 nets in 25 minutes, and lost setup on the paths from
``core_rst_n``, whose shared net took hold cells:

::

    route ECO: 2540 cells added, 12 resized or moved, 0 swapped in place
    route ECO: 5036 nets rerouted, 1 markers left on 2 nets, 0 nets unrouted
    route ECO repaired slow corner:  setup WNS -46.0 ps  hold WNS 20.3 ps
       -46.0  core_rst_n  ->  u_activation_feeder.words_read[3]$_SDFFE_PP0P_/D

That database also showed that the clock leaves had not been split: the
stage had passed the registers to ``insert_buffer`` as a list of names,
and names with escaped brackets matched no pin (RSZ-3015 on every leaf),
so each leaf kept its registers. Its clock slew read 188.8 ps on 95
register clock pins at the worse of SS and FF, and signal slew over
250 ps on 45 pins (R15's route: 229.6 ps on 78 and 123 pins).

The margin went back to the earlier stages' 10 ps (commit ``9af9c59``),
and the registers are now passed as pin objects, with a check that each
new buffer drives exactly the chosen registers (commit ``7a0335d``). The
second ECO split 15 leaves and added 213 cells:

::

    route ECO: split clknet_2_1__leaf_u_result_collector.g_tile\[7\].g_word\[11\].u_word_gate.gated_clk, 10 of 10 registers behind a buffer, 189 ps of clock slew
    route ECO: 15 clock leaves split
    route ECO: 213 cells added, 12 resized or moved, 0 swapped in place
    route ECO: 431 nets to reroute (0 rebuilt by the resizer) over 10645 um of half-perimeter, 73 s into the stage

With the route's parasitics extracted again, the second ECO missed both
setup and hold:

::

    route ECO: 431 nets rerouted, 0 markers left on 0 nets, 0 nets unrouted
    route ECO repaired slow corner:  setup WNS -48.9 ps  hold WNS -18.9 ps
    route ECO repaired fast corner:  setup WNS 125.1 ps  hold WNS -19.4 ps
       -48.9  core_rst_n  ->  u_activation_feeder.words_read[3]$_SDFFE_PP0P_/D
       -19.4  u_result_collector.g_tile[7].g_word[7].stored[26]$_DFF_P_/QN  ->  u_result_collector.g_tile[7].g_word[3].stored[26]$_DFF_P_/SI

The stage repairs on the route's SPEF for the nets that it keeps and on
estimates for the nets that it changes, and it does not time the design
again after its reroute. Both ECOs lost about 50 ps on the paths from
``core_rst_n``, where the slew repair (70 violations, 53 buffers in 69
nets) and the hold repair changed nets that the reroute then laid longer
than estimated, with every other net held. The hold misses are scan
paths into registers behind a new split buffer, whose clock now arrives
later than the estimate gave.

Sign-off checks
---------------

The final layout of the second ECO went through the timing, electrical,
clock, power, grid, IR and levels checks only (``signoff run
signoff/svu_top.toml --only ir,grid,electrical,clocks,slack,power,parasitics,corners,levels
--out build/signoff/svu_top.r16``), since its timing had already failed.
DRC, LVS, routing, the gate-level runs, equivalence and the record were
not run on R16.

::

    fail setup/func/SS: -0.058559 ns (at least 0), core_rst_n to u_activation_feeder.words_read[3]$_SDFFE_PP0P_/D; 29 of 16035 endpoints miss
    fail hold/func/FF: -0.019431 ns (at least 0), u_result_collector.g_tile[7].g_word[7].stored[26]$_DFF_P_/QN to u_result_collector.g_tile[7].g_word[3].stored[26]$_DFF_P_/SI; 5 of 16035 endpoints miss
    fail slew/func/TT: 107 ps (at most 60), u_result_collector.g_tile[7].g_word[3].stored[27]$_DFF_P_/CLK; 10 of 6239 pins over
    fail slew/func/SS: 46 pins over; worst place7152/A 0.3717 ns (at most 0.25)
    error drop/VDD: power.sources: ['M9', 25.0, 25.0] lies on no wire of VDD

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R15
     - R16
   * - setup WNS, func, SS / TT / FF
     - +0.7 / +112.3 / +158.6 ps
     - -58.6 / +59.7 / +116.2 ps
   * - hold WNS, func, SS / TT / FF
     - +5.3 / +13.5 / +9.8 ps
     - -18.9 / -13.6 / -19.4 ps
   * - clock slew at TT
     - 228.0 ps, 77 pins over 60 ps
     - 107.0 ps, 10 pins over
   * - signal slew at SS
     - 131 pins over 250 ps, worst 382 ps
     - 46 pins over, worst 372 ps
   * - clock skew over the top's registers, port-register skew
     - 79.8 ps, 33.4 ps
     - 85.8 ps, 20.7 ps
   * - static IR drop
     - no VDD wire at the first bump
     - no VDD wire at the first bump

The split leaves and the slew repair cut the clock slew misses from 77 pins
to 10 and the signal slew misses from 131 to 46. The ECO's own repairs
broke timing. The worst setup path now runs through ``wire15367``, a
``BUFx2_ASAP7_75t_L`` that the ECO's slew repair put on the net of
``core_rst_n`` (the routed database before the ECO has no such cell). It
drives 27.5 fF, its output slews at 138 ps, and the buffer that it feeds
takes 142 ps. The setup repair that followed timed that net on an
estimate and saw no miss. The hold misses are scan and result paths into
registers behind new split buffers.

The drop analysis still found no VDD wire at (25, 25): the centered mesh
had VSS under the VDD bumps, as the grid starts each pair of lines with
VSS (Design review, LR-17). The power stage now starts the M8 and M9
lines with VDD (commit ``a6bdb04``), checked by a power stage on R16's
floorplan, and takes effect in the top's next build. The power check's
148.66 mW counts each tile copy with its own run's 10.08 mW, because the
gate-level workload was not part of this partial run, so it does not
compare with R15's 68.04 mW.

A second pass of the same ECO script on the second ECO's final routed
database (by hand, outside the flow, in a scratch folder) met hold
again and lost more setup on the same paths. Its setup repair saw 2
failing endpoints where the extracted database has 29, so the repair
does not read the routed parasitics of the nets from ``core_rst_n``:

::

    route ECO routed   slow corner:  setup WNS -48.6 ps  hold WNS -18.9 ps
    route ECO: 2 clock leaves split
    [INFO RSZ-0094] Found 2 endpoints with setup violations.
    route ECO repaired slow corner:  setup WNS -73.6 ps  hold WNS 8.8 ps
       -73.6  core_rst_n  ->  u_activation_feeder.chunks_sent[0]$_SDFFE_PP0P_/D

What this run decided
---------------------

R15 stays the best routed top. Its three open checks are known in cause,
and R16 showed that the ECO must time the design again on extracted
parasitics after its reroute, and repair there. The next build of the top
needs the power stage of ``a6bdb04`` and an ECO that leaves the nets from
``core_rst_n`` alone or repairs them on their routed parasitics. The paths
from ``core_rst_n`` have the least setup margin in every build from R11
on, so registering the input at the pin is the other fix to weigh, with
these runs as its reason.
