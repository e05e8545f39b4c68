Run R22: the top's global route settles again
=============================================

Run R21 stopped the top built from RTL ``0d6951a`` in its global route:
the router needed 47 extra iterations and left 759,559 um of wire, and
the repair after it started at -853.2 ps (r21_rebuild_causes.rst). Run
R22 finds the cause, changes the floorplan and the router's settings,
and builds the top again with the tile of run R21 (its views from the
flow, ``TILE_FROM_FLOW=1``). It ran on this project's machine (AMD EPYC,
15 cores) at the pinned thread counts, from the working tree of the
commit that adds this record.

How the overflow was read
-------------------------

A first global route without extra iterations (``global_route
-congestion_iterations 0``, same layers and adjustments as the stage) on
each clock tree database writes every overflowing gcell with its nets.
The congestion report lists two kinds:

- 832 gcells over the south tiles, each with an overflow of 200, on the
  two nets of the tile clock branch (``core_clk_tiles`` and
  ``core_clk_tiles_right``). They are the same in every top built so
  far, including release 1.0's, and the router moves these nets off the
  tiles in its first extra passes.
- The rest, whose overflow the table sums from the report's entries.

.. list-table::
   :header-rows: 1

   * - Top (clock tree database)
     - total overflow of the first pass (GRT-0096)
     - report's overflow outside the tile branch
     - extra iterations, wire after the global route
   * - ``47131ae`` (release 1.0's build)
     - 5,514
     - 3,846
     - 18, 559,250 um
   * - R21 (RTL ``0d6951a``)
     - 7,348
     - 5,621
     - 47, 759,559 um
   * - R22, channels between SRAM backs blocked
     - 6,222
     - 4,554
     - 30, 671,920 um
   * - R22, and M6 adjustment 0.05
     - 3,854
     - 2,186
     - 11, 540,372 um

The full route of the last row's database ran twice, once as a trial in a
session of its own and once as the flow's stage, with the same result.
The first-pass figures come from diagnostic sessions that are not part of
the flow; their script is the stage's ``global_route`` call with
``-congestion_iterations 0``.

Cause 1: logic between the backs of two SRAMs
---------------------------------------------

In R21's top the twelve gated clocks of the result collector's words for
tile 3 each had their root buffer west of weight SRAM 5 (x 314 to 319
um) and registers east of it (x 342 um). Each crossed the SRAM on M6,
where the report counts 200 of overflow in each of 29 gcells. The buffers
stood in the 10 um channel between the backs of weight SRAMs 4 and 5,
whose pin edges face away from each other. The placed databases held 553
to 861 cells in each of the three channels between SRAM backs (47131ae's
top: 624 to 1,111), and no cell in a channel reaches its nets without
crossing an SRAM. The floorplan (``flow/svu_top/floorplan.tcl``) now puts
a soft placement blockage over each of these channels, as it already did
along the SRAMs' pin edges. The global placer keeps its cells out of
soft blockages: the 5 um corridors along the pin edges held 15 and 28
cells in R21 (repair and clock buffers, which may go there).

With the blockages the gated clocks of the result collector no longer
cross an SRAM, and the first pass's overflow outside the tile branch fell
from 5,621 to 4,554. The router still needed 30 extra passes, 671,920 um
of wire, and the repair after it started at -581.1 ps (338 endpoints),
so that run was stopped after the repair's first iteration.

Cause 2: one horizontal layer over the SRAMs
--------------------------------------------

What overflowed then lies over weight SRAMs 2 and 3 (x 190 to 234 um, y
30 to 90 um): 2,508 gcells with horizontal overflow, on the weight
feeder's tile words and SRAM addresses, fill data, clock leaves and
repair buffers' nets. The SRAMs' LEF obstructs M1 to M4 over the whole
macro, so M6 is the only horizontal layer that crosses a pair of SRAMs
standing back to back at a column boundary; the only other ways across
are the 2.8 um gap between the SRAMs' tops and the tiles and the channel
between the two rows of tiles. No pin of a cell, SRAM or tile lies on M6.
The stage held 15% of M6 back for the detailed router; it now holds 5%
(``ROUTING_ADJUSTMENT`` in ``flow/svu_top/config.mk``). The same clock
tree database then routed in 11 extra passes and 540,372 um, less wire
than release 1.0's top.

Timing at the global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Top
     - setup at SS, TNS
     - hold (both corners)
     - cells without taps, SLVT
   * - ``47131ae``, this machine (R21)
     - -20.0 ps, -179.7 ps
     - +9.2 ps
     - 30,884, 10.5%
   * - R22
     - +2.6 ps, 0.0 ps
     - +9.9 ps
     - 31,604, 5.9%

Both read the flow's own count (global-route parasitics, propagated
clocks, 5% derates) in ``reports/8_global_route_timing.txt``. R22's
clock tree stage read +18.8 ps of setup and +8.9 ps of hold. Its worst
setup path after the global route runs from the result collector's
``beat_index[1]`` to ``output_data[137]``. The stage took 864 s (47131ae:
1,697 s on this machine).
