Tile through clock tree, routing and GDS
========================================

The tile ran from its placed database (run R05's placement, rebuilt
unchanged) through the new stages ``7_cts``, ``8_global_route``,
``9_route`` and ``final`` at 8 threads, with the flow of commits
``0e2bc32`` to ``574b96e``. Timing below is the flow's own report at SS
with 5% derates and propagated clocks, on placement, global-route or
extracted parasitics as the stage has them. The sign-off run that followed
is in ``runs/r08_signoff.rst``.

Clock tree
----------

The first tree run repaired hold with plain buffers only, since the kit's
delay cells fall under the ban on ``*xp*`` cells. It inserted 6,398
``BUFx2`` (9.3% of the area), ten in a row on some inputs, and the
legalization that followed left setup at -225.4 ps on the weight inputs::

    -225.4  weight_data[2]  ->  u_weight_input/data_q[2]$_DFF_P_/D

The stage now frees the ``HB`` delay cells for hold repair and repairs
setup and hold once more after legalization. That took 3,123 hold cells
(6.4%).

Global route
------------

Hold repair at global route was first allowed to spend setup slack. It
put ``HB4`` cells into the chain-ready logic, where each costs 100 to
150 ps at SS for about 45 ps at FF, and setup fell to -357.7 ps::

    -357.7  chain_east_ready  ->  u_chain/entry_count_q[0]$_SDFF_PN0_/D

Without that permission the repair adds nothing at the inputs where the
setup and hold budgets meet, and the remaining misses are the tile's own
port paths. A flat layer adjustment of 0.25 left M2 60% full and M6
almost empty, and the first detailed route ended its first pass with
12,338 violations (4,380 of them M2 end-of-line keep-outs). With 0.5 on
M2, 0.35 on M3 and 0.15 to 0.2 above, the first pass ended with 10,078 and
the route converged to none in five passes (60 minutes). That route was
lost once, when filler placement stopped on DPL-0050 because only RVT
fillers were offered, and was run again after fill moved to the final
stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Cells (no taps)
   * - placement (R05)
     - +54.5 ps
     - 0
     - -70.2 ps (ideal clocks)
     - 33,960
   * - clock tree, first try
     - -225.4 ps
     - -19,264 ps
     - -36.7 ps
     - 40,625
   * - clock tree
     - -17.6 ps
     - -274 ps
     - -35.3 ps
     - 37,418
   * - global route, hold may spend setup
     - -357.7 ps
     - -64,543 ps
     - +9.0 ps
     - 38,036
   * - global route
     - -23.3 ps
     - -34.9 ps
     - -32.2 ps
     - 37,522
   * - detailed route, extracted
     - -20.4 ps
     - -28.0 ps
     - -33.8 ps
     - 37,522

``tile_routed.png`` shows the routed tile, drawn by
``scripts/layout_picture.py`` from its final DEF. The routed tile has
37,522 cells without taps, 27.0% of them SLVT, and a
utilization of 63.4% (``make -f flow/Makefile tile-check_final``, which
fails with ``SLVT_LIMIT=20``). Routing left no violation and 387,000 vias.

What is left
------------

Every remaining setup and hold miss starts at a tile input. Hold fails at
the chain inputs, whose data go straight to the tail registers, and at the
scan feedthrough, by up to 33.8 ps at FF: the ports' minimum budget of
-70 ps is counted from the mean clock arrival, and the receiving registers
are clocked about 50 ps after that mean. Their setup slack cannot pay for
delay cells that give 45 ps at FF, because the same inputs also feed the
chunk registers through the input select. Setup misses by 20.4 ps on one
weight input. This route's GDS lacked six M2 end stubs of 3 nm that the KLayout
DEF reader drops, and KLayout's joined-paths option left the same six out;
the second route of run R09 has none.
