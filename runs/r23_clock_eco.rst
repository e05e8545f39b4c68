Clock ECO on the routed top
===========================

Run R23 takes run R22's routed top (``9_route`` to ``9_route_layers`` as
R22 built them, flow inputs of ``57187fd``, R21's tile) and runs the new
clock ECO stage ``9_clock_eco`` after the layer stage, then
``9_route_markers``, ``9_power_eco`` and ``final``, with the flow inputs
of commit ``b0fb6ae``, at 14 threads. ``make -f flow/level.mk
LEVEL=svu_top TILE_FROM_FLOW=0 -o build/flow-top/9_route_layers.odb
final`` kept R22's stages up to the layer stage. It is a working build,
not a clean-checkout build: the stages before the clock ECO are R22's.
Its aim is the array skew, which R22 failed at 109.0 ps at SS
(runs/r22_top_route.rst; Design review, LR-23).

A copy of the leaf's buffer, tried first
----------------------------------------

Commits ``2812c0a`` and ``bfd1ff7`` changed the route ECO's leaf split:
a slow leaf driven by a buffer gave its far registers a copy of that
buffer, fed from the buffer's own input net, so that they kept their
count of stages, and where every register was far the buffer itself
moved to the largest group. The first pass, run on R22's ``9_route``,
split the same ten leaves (3 buffers moved, 8 copies) and routed 391 nets
again in 1,380 s. Its clock spread on its own SPEF (``clock_spread.tcl``,
run by hand):

::

    core_clk gated       4672 slow     420.7   536.8   443.3   116.1
    core_clk gated       4672 fast     252.2   357.7   272.4   105.5

Every leaf of the result collector's words 7 and 2 for tile 3 came out at
505 to 537 ps at SS, the leaves that got no copy among them (before the
pass: 432 to 466 ps), and hold read -68.3 ps at SS and -49.7 ps at FF
before its repair. The nets above the copies were routed again with their
new far loads, and word 7's copy hangs on the net of the word's first
buffer, which feeds all four of its leaves. The run was stopped in its
second pass and the split went back to R22's BUFx4 (``3f3547a``).

The clock ECO
-------------

``flow/svu_top/clock_eco.tcl`` runs as the route ECO's clock pass on the
layer stage's database and SPEF. It times each of the 81 choices of
SLVT, LVT or RVT for the tile branch's four levels (root, middle, the
two sides, the eight leaves; all SLVT as built) and keeps the one with
the smallest array spread over SS and FF, counting each tile's registers
within 14 ps of its pin plus its insertion (174.8 ps at SS, 113.1 ps at
FF), with the tile clock pin window within 30 ps. Two faults of the
stage showed on the way and were fixed before the run recorded here:

* The first run found all 13 nets of the tile branch without wires after
  its trial swaps, because a cell swapped while the incremental global
  route is open loses its nets' wires; the stage would have routed them
  again on wires that the choice was not timed on. The clock script now
  runs before the route opens for edits, and a cell whose routing and
  cut shapes are unchanged (the kit's threshold-voltage twins differ only
  in implant obstructions) counts as swapped in place (``c3ddd62``).
* The second run had no net to route and the router stopped on the empty
  list (DRT-0626); such a pass now writes an empty marker report
  (``b0fb6ae``).

The recorded run, from its log (``9_clock_eco``, 295 s):

::

    clock ECO: top registers 423.8 to 498.3 ps (SS), 253.4 to 317.4 ps (FF)
    clock ECO: tile pins 228.7 to 244.4 ps (SS), 167.5 to 182.4 ps (FF); array 108.8 ps (SS), 63.9 ps (FF) as built
    clock ECO: kept root R, middle L, sides L, leaves SL (4 buffers swapped)
    clock ECO: tile pins 264.5 to 280.0 ps (SS), 179.2 to 194.2 ps (FF); top registers 423.1 to 497.6 ps (SS), 253.0 to 317.0 ps (FF)
    clock ECO: predicted array 74.5 ps (SS), 68.2 ps (FF)
    route ECO: 0 cells added, 0 resized or moved, 4 swapped in place
    route ECO: no net to route again
    route ECO repaired slow corner:  setup WNS 25.4 ps  hold WNS 13.2 ps
    route ECO repaired fast corner:  setup WNS 228.6 ps  hold WNS 10.0 ps

Among the 81 choices, the kept one read 74.5 ps at SS and 67.8 ps at FF
in the loop (68.2 ps at FF once the top's registers were measured again
with the root swapped, since the root's input loads the clock port's
net). RVT at the root and the middle alone reads 74.5 ps at SS as well,
but 72.3 ps at FF; every choice with RVT at three or four levels reads
78.9 to 108.5 ps at SS, its tiles' latest registers past the top's. ``9_route_markers`` found no marker and passed the
database through (110 s); ``9_power_eco`` and ``final`` ran as in R22.

Clock spread by stage
---------------------

The top's registers and the tile clock pins at SS, from
``reports/STAGE_clock_spread.txt`` (each stage's own parasitics; the
clock tree stage's are placement estimates, and ``final`` reads
sign-off's SPEF). The rows up to
``9_route_markers`` of R22 are R22's; R23 shares its stages up to the
layer stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - free leaves
     - gated leaves
     - tile clock pins
   * - ``7_cts``
     - 401.1 to 419.8 ps
     - 400.1 to 425.8 ps
     - 226.9 to 230.1 ps
   * - ``9_route``
     - 422.1 to 447.5 ps
     - 412.7 to 465.6 ps
     - 220.6 to 236.2 ps
   * - ``9_route_markers``, R22
     - 435.3 to 460.6 ps
     - 423.8 to 498.3 ps
     - 228.7 to 244.4 ps
   * - ``9_clock_eco``, R23
     - 434.6 to 459.9 ps
     - 423.1 to 497.6 ps
     - 264.5 to 280.0 ps
   * - ``9_route_markers``, R23
     - 434.6 to 459.9 ps
     - 423.1 to 497.6 ps
     - 264.5 to 280.0 ps
   * - ``final``, R23, sign-off's parasitics
     - 434.6 to 459.8 ps
     - 423.1 to 497.6 ps
     - 265.0 to 280.5 ps

The top's own span grows from 25.7 ps (clock tree stage) to 53.0 ps
after the detailed route and to 74.5 ps after the first ECO pass's ten
leaf splits, whose registers are the top's latest (up to 497.6 ps). The
clock ECO moves only the tile branch: 35.8 ps later at SS and 11.7 ps at
FF at the earliest pin.

Array skew
----------

``make skew`` on the final top with sign-off's parasitics (SS):

::

    top                      6130 registers  min     423.1  max     497.6  mean     443.7  skew      74.5 ps
    g_column[1].u_north      5360 registers  min     425.2  max     451.6  mean     440.3  skew      26.3 ps
    g_column[2].u_north      5360 registers  min     441.2  max     467.5  mean     456.2  skew      26.3 ps
    array                   49010 registers  min     423.1  max     497.6  mean     449.0  skew      74.5 ps
    tile clock pins      8 pins       min     265.7  max     281.3  window    15.6 ps  window + 0.1 x max    43.7 ps

and FF:

::

    top                      6130 registers  min     253.0  max     317.0  mean     273.7  skew      64.0 ps
    array                   49010 registers  min     253.0  max     323.6  mean     299.0  skew      70.6 ps
    tile clock pins      8 pins       min     180.6  max     195.7  window    15.1 ps  window + 0.1 x max    34.7 ps

Both corners pass the limit of 100 ps and the closure margin of 85 ps
(R22: 109.0 ps at SS, 64.0 ps at FF). The stage predicted 74.5 ps and
68.2 ps; at FF tile 2N's latest register (323.6 ps) lies 2.3 ps past the
stage's estimate (its pin at 194.2 ps plus 113.1 ps of insertion and
14 ps of half span) and sets the array's maximum. At SS every tile's registers now
lie inside the top's span, which alone sets the array's; at FF the
latest register is tile 2N's (323.6 ps). The tile clock pin window stays
at 15.6 ps (limit 30 ps).

Sign-off of the top
-------------------

``make pin-order`` wrote a pin order equal to the committed
``doc/pin_order_svu_top.csv``, and ``signoff run signoff/svu_top.toml -j
6`` (without ``--record``; the tile's report is R21's, on the same tile
database) ran in 4,586 s, DRC the last, beside the release build's
flows:

::

    SIGNOFF PASS svu_top: 31 passed; not applicable: frozen, antenna, faults

Its ``record`` check passed all 15 items against R22's recorded figures
in ``runs/signoff.csv``, which stays as it is. From its report:

.. list-table::
   :header-rows: 1

   * - Figure
     - R22
     - R23
   * - setup at SS, TT, FF (func)
     - +28.2, +156.1, +228.8 ps
     - +28.1, +156.0, +228.8 ps
   * - hold at SS, TT, FF (func)
     - +10.9, +15.3, +10.0 ps
     - +13.3, +15.3, +10.0 ps
   * - worst setup path at SS
     - ``result_tready`` to ``u_result_collector.u_slice.out_data[27]``
     - the same
   * - worst hold path at SS
     - tile 2S's ``ft_south_result_data[5]`` into the result collector
     - ``u_fill.u_slice.out_data[174]`` to ``u_fill.weight_data[174]``
   * - clock slew at TT (limit 60 ps)
     - 49.6 ps, 0 of 6,240 pins over
     - 49.6 ps, 0 of 6,240 pins over
   * - port-register skew at SS, core and lite (limits 50 and 100 ps)
     - 10.1 ps, 3.2 ps
     - 10.1 ps, 3.2 ps
   * - IR drop, power
     - 1.934%, 148.7 mW
     - 1.934%, 148.7 mW
   * - cells, wire
     - 31,805, 484,187 um
     - 31,805, 484,187 um

The scan_shift mode reads setup +5,984.0 ps at SS and the same hold as
func. ``make margins`` passed at both levels (top: setup +28.1 ps at SS
and +228.8 ps at FF, hold +13.3 ps and +10.0 ps; tile as in R21).

Own checks
----------

* ``make flat-timing``: all four runs passed. func at SS setup +22.7 ps,
  hold +13.3 ps (R22: +42.7 and +2.4); func at FF +201.8 and +10.0 ps
  (R22: +213.1 and +10.0); scan_shift at SS +5,943.9 and +31.4 ps, at FF
  +6,432.9 and +10.0 ps. Tile-to-tile hold at least +183.4 ps at SS and
  +82.6 ps at FF. The tiles' later clock costs the flat count 20.0 ps of
  setup at SS and gives 10.9 ps of hold there.
* ``make skew``: passed at both corners (above).
* Line-up on ``final.odb``: 1,538 nets in 7 chain hops and 4 feedthrough
  columns, 17 tie-offs, pass. Outline check: pass at both levels.
* The final floorplan check fails on the strip's utilization alone
  (39.6%, listed in ``signoff/pending``).
* ``make scan-shift``: the tile passed (4 chains of 1,340 flops). The
  top's first run **failed**: Verilator's hierarchical build compiled the
  tile model's precompiled header while its root header was still
  incomplete (``Vsvu_tile___024root.h:5: error: unterminated #ifndef``,
  the file cut at line 1,533 when read; 2,280,211 bytes once written), and
  the bench was not built. Run again unchanged, it passed: 35 chains,
  49,120 of 49,120 flops (448 s). The failure is Verilator's build race,
  seen once here, not a finding on the layout; it is listed in
  ``doc/verification.rst``.

* ``parasitics_gap``: on the final database, the flow's SPEF (of
  ``9_route_markers``) and sign-off's SPEF read the same worst setup path
  at SS, ``result_tready`` to ``u_result_collector.u_slice.out_data[27]``,
  at +25.4 and +25.6 ps; sign-off's own count is +28.1 ps, so the flow's
  last stage is 2.7 ps the more pessimistic (R22: +25.5 against +28.2).

Not run on R23: the tile's sign-off (R21's report
stands for the same tile database), the hand-off views, and
``--release``. R23 is not a release; the release build is run R24.
