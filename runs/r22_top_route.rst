Run R22: the top's global route settles again
=============================================

Run R21 stopped the top built from RTL ``0d6951a`` in its global route:
the router needed 47 extra iterations and left 759,559 um of wire, and
the repair after it started at -853.2 ps (r21_rebuild_causes.rst). Run
R22 finds the cause, changes the floorplan and the router's settings,
and builds the top again with the tile of run R21 (its views from the
flow, ``TILE_FROM_FLOW=1``). It ran on this project's machine (AMD EPYC,
15 cores) at the pinned thread counts, with the flow inputs of commit
``57187fd``; later commits change documents, records and one comment.

How the overflow was read
-------------------------

A first global route without extra iterations (``global_route
-congestion_iterations 0``, same layers and adjustments as the stage) on
each clock tree database writes every overflowing gcell with its nets.
The congestion report lists two kinds:

- 832 gcells over the south tiles, each with an overflow of 200, on the
  two nets of the tile clock branch (``core_clk_tiles`` and
  ``core_clk_tiles_right``). They are the same in every top built so
  far, including release 1.0's.
- The rest, whose overflow the table sums from the report's entries.

.. list-table::
   :header-rows: 1

   * - Top (clock tree database)
     - total overflow of the first pass (GRT-0096)
     - report's overflow outside the tile branch
     - extra iterations, wire after the global route
   * - ``47131ae`` (release 1.0's build commit, built here in R21)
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

In R21's top the root nets of all twelve gated clocks of the result
collector's words for tile 3 had pins on both sides of weight SRAM 5.
For word 8, read in full, the root buffer stood at x 318.6 um, in the 10
um channel between the backs of weight SRAMs 4 and 5, whose pin edges
face away from each other, and two of its four loads at x 342 um; its
route crossed the SRAM on M6, where the report counts 200 of overflow in
each of 29 gcells. The placed databases held 553
to 861 cells in each of the three channels between SRAM backs (47131ae's
top: 624 to 1,111), and no cell in a channel reaches its nets without
crossing an SRAM. The floorplan (``flow/svu_top/floorplan.tcl``) now puts
a soft placement blockage over each of these channels, as it already did
along the SRAMs' pin edges. The global placer keeps most cells out of
soft blockages: the 5 um corridors along the pin edges of weight SRAM 5
and weight SRAM 3 held 15 and 28 cells in R21, against 553 to 861 in the
channels.

With the blockages no net of the result collector's gated clocks is left
among the first pass's gcells with an overflow over 50, and its overflow
outside the tile branch fell
from 5,621 to 4,554. The router still needed 30 extra passes, 671,920 um
of wire, and the repair after it started at -581.1 ps (338 endpoints),
so that run was stopped during that repair.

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

The top to GDS
--------------

The flow then ran on to ``final`` without the clock ECO stage (its script
is still kept out of the flow). The flow's own count at SS (extracted
parasitics, propagated clocks, 5% derates) and at both corners for hold:

.. list-table::
   :header-rows: 1

   * - Stage
     - setup at SS
     - hold
     - time
   * - ``9_route`` (0 markers after four passes)
     - +22.6 ps
     - -6.5 ps
     - 3,595 s
   * - ``9_route_eco``, ``9_route_eco2``, ``9_route_eco3``
     - +23.8, +24.5, +24.4 ps
     - -14.1, +5.8, +10.0 ps
     - 688, 434 and 188 s
   * - ``9_route_layers``, ``9_route_markers``
     - +24.4, +25.5 ps
     - +10.0, +10.0 ps
     - 413 and 96 s (0 markers)

For comparison, release 1.0's build R20 read +10.2 ps after
``9_route`` and +17.2 ps after the layer stage, and the rebuild of
``47131ae`` on a second machine -5.1 ps and +3.7 ps. The routed top has
31,805 cells without taps, 6.1% of them SLVT (R20: 31,252 and 10.6%).
The final floorplan check fails on the strip's utilization alone (39.6%
against 52%, listed in ``signoff/pending``).

Clock spread and array skew
---------------------------

``make -f flow/level.mk LEVEL=svu_top clock_spread`` on the routed
stages (the stage's own SPEF), top registers at SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - free leaves
     - gated leaves
     - tile clock pins
   * - ``9_route``
     - 422.1 to 447.5 ps
     - 412.7 to 465.6 ps
     - 220.6 to 236.2 ps
   * - ``9_route_markers``
     - 435.3 to 460.6 ps
     - 423.8 to 498.3 ps
     - 228.7 to 244.4 ps

After the detailed route the top's registers spanned 53.0 ps at SS
(47131ae's top: 82.8 ps). The first route ECO pass then split ten clock
leaves whose registers saw more than 50 ps of clock slew, each by a
``BUFx4`` ahead of the far registers, and those registers came out to 33
ps later: the seven latest leaves (479.2 to 498.3 ps) are all behind a
``clock_split`` buffer. Eight of the ten split leaves belong to the
result collector's words for tile 3. Each of those words keeps its bit 0
at x 282 to 288 um, beside the output multiplexer's bit-0 logic in
column 2, and its other 31 bits at x 344 to 369 um under tile S3, so
each word's gated clock leaf spans 60 um and more.

``make skew`` on the final top with sign-off's parasitics:

::

    top                      6130 registers  min 423.8  max 498.3  skew  74.5 ps
    array                   49010 registers  min 389.3  max 498.3  skew 109.0 ps
    tile clock pins      8 pins  min 229.8  max 245.7  window 15.9 ps
    FAIL array-wide register skew 109.0 ps exceeds 100.0 ps
    fast corner: array 64.0 ps, tile clock pin window 15.1 ps, PASS

The array skew at SS **fails** the limit of 100 ps (R20: 97.9 ps; the
rebuild of ``47131ae``: 108.5 ps), and with it the closure margin of 85
ps. Each tile's registers span 26.3 ps at SS, and the tiles' earliest
register (389.3 ps) lies 34.5 ps before the top's earliest, so the split
leaves' 33 ps alone take the array past the limit.

Clock ECO trial on this top
---------------------------

The reworked trial script (``flow/svu_top/clock_eco_trial.tcl``, which
lifts only leaves more than 60 ps before the latest register) ran as the
clock pass of the route ECO on a copy of this top's
``9_route_layers.odb``, in a session of its own at four threads, beside
the top's sign-off. On the layer stage's SPEF it read the top registers
at 423.8 to 498.3 ps and the tile leaves at 403.5 to 419.2 ps. It took
out one delay cell, drove 12 late leaves harder and put delay on 11
nets; 56 nets were routed again in 1,253 s, leaving 1 marker on 2 nets.
Its own estimate after the edits was 417.6 to 489.9 ps for the top
registers. Measured again on its extracted SPEF by ``clock_spread.tcl``:

::

    core_clk all   6130 slow  420.3  489.6  spread 69.2
    tile pins         8 slow  258.6  316.3  spread 57.7

The latest register came 8.7 ps earlier, but the delay put ahead of the
tile pins overshot, by up to 80 ps on one tile, because the new cells'
nets had no wire in the estimate. The tile clock pin window of 57.7 ps
is far past its limit of 30 ps, so the trial is worse than no ECO and
was not taken into the flow. The delay of a lift must be measured on the
rerouted, extracted wires before a second one is added; that is not
built yet.

Sign-off of the top
-------------------

The tile's sign-off is R21's (SIGNOFF PASS, 28 checks), on the same tile
database. ``make pin-order`` wrote a pin order equal to the committed
``doc/pin_order_svu_top.csv``. The top's whole run at 10 threads (52
minutes, DRC the last at 3,124 s) passed every check but one:

::

    SIGNOFF FAIL svu_top (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, faults
    FAIL  record       13 of 15 items passed
            fail setup_slack_ns: 0.028152, recorded as 0.005879 (within 0.02)
            fail wire_length_um: 4.8419e+05, recorded as 4.9666e+05 (within 9.93e+03)

``runs/signoff.csv`` held R20's figures, and R22's top differs from them
beyond the command's tolerance in setup slack (+28.2 ps against +5.9 ps)
and wire (484,187 um against 496,662 um). The run's other figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R22
   * - setup at SS, TT, FF (func)
     - +5.9, +113.2, +159.4 ps
     - +28.2, +156.1, +228.8 ps (worst from ``result_tready``)
   * - hold at SS, TT, FF (func)
     - +11.0, +15.7, +9.9 ps
     - +10.9, +15.3, +10.0 ps
   * - scan_shift setup at SS
     - +5,945.2 ps
     - +5,950.3 ps
   * - worst signal slew, clock slew at TT
     - 223.8 ps, 46.5 ps
     - 233.6 ps at SS, 49.6 ps
   * - port-register skew
     - 18.0 ps
     - 12.9 ps
   * - static drop, VDD and VSS
     - 1.067%, 1.922%
     - 0.960%, 1.934% (13.5 mV), worst at activation SRAM 0
   * - power at TT in the workload
     - 148.6 mW
     - 148.7 mW
   * - placed cells, synthesised cells
     - 31,252, 20,907
     - 31,805, 20,869
   * - DRC markers in stock classes, LVS
     - 183,967, clean
     - 183,776, clean
   * - gate-level bench (synthesised and final netlists)
     - 22 of 22
     - 22 of 22
   * - mutants (the command's draw)
     - 28 of 30, 20 of 20 control
     - 28 of 30, 20 of 20 control

``make margins`` on this report and R21's tile report passed: the top
reads setup +28.2 ps at SS and +228.8 ps at FF and hold +10.9 ps at SS
and +10.0 ps at FF in both modes, against +10 and +5 ps.

The project's own checks on this top: ``make lineup`` passed (1,538 nets
pin to pin, 17 tie-offs), ``make check-outline`` passed at both levels,
``make scan-shift`` passed (tile 4 chains; top 49,120 of 49,120 scan
flops on 35 chains, 492 s), the final floorplan check failed on the
strip's utilization alone (39.6%), and ``make skew`` failed at SS as
above.

``top_routed_r22.png`` is this top after routing, drawn by
``scripts/layout_picture.py`` from its final DEF.

Flat timing and the record
--------------------------

``make flat-timing`` on R22's final netlists and sign-off parasitics
passed all four runs:

.. list-table::
   :header-rows: 1

   * - Run
     - setup WNS
     - hold WNS
   * - SS, func
     - +42.7 ps (R20: +31.2)
     - +2.4 ps (R20: +2.6), feedthrough of tile S2 into the result
       collector
   * - SS, scan_shift
     - +5,946.3 ps
     - +31.4 ps
   * - FF, func
     - +213.1 ps
     - +10.0 ps
   * - FF, scan_shift
     - +6,433.7 ps
     - +10.0 ps

Tile-to-tile paths: hold at least +183.6 ps at SS and +82.7 ps at FF.

The top's sign-off then ran again, whole, with ``--record`` (10 threads,
57 minutes, beside the flat timing):

::

    SIGNOFF PASS svu_top: 30 passed; not applicable: frozen, antenna, faults, record

It wrote R22's top figures to ``runs/signoff.csv`` (setup 0.028152 ns,
hold 0.010005 ns, wire 484,187 um, 20,869 synthesised cells, 148.749 mW,
4,671.2 um2 of cells, 32,742 timed endpoints); the tile's rows stay
R20's, which R21's tile sign-off met within the command's tolerance.
Its 90 figures equal the first run's but the RTL simulation time (6.8
against 6.6 s). R22 is a working build, not
the clean-checkout build of a release.

Flow against sign-off
---------------------

``make -f flow/level.mk LEVEL=svu_top parasitics_gap`` timed the final
database in OpenROAD once on the marker stage's SPEF and once on
sign-off's, with the func mode's constraints: setup at SS +25.5 and
+25.7 ps, at FF +228.7 and +228.8 ps; hold at SS +10.3 and +10.9 ps, at
FF +10.0 and +10.0 ps. The parasitics therefore part by 0.6 ps at most;
sign-off's own count of setup at SS (+28.2 ps) lies 2.5 ps above
OpenROAD's on the same SPEF. The worst setup paths start at
``result_tready``; ``lite_rst_n`` follows at +51.2 ps.
