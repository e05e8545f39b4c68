Top through clock tree and routing
==================================

The top was built from commit ``4630aea``'s RTL (the per-column registers
kept apart) and the flow of commits ``ed42c4d`` to ``5bf8309``, at 6
threads beside the tile's detailed route. It started before the tile was
routed, so the tile's views came from the tile's global-route database
(``ABSTRACT_PARASITICS=global-route``, ``TILE_FROM_FLOW=0``); their LEF
equals the routed tile's, and their clock insertion is within a few ps of
it. A rebuild from the committed flow takes the routed tile's views
instead, so the figures below are estimates until that rebuild.

An earlier trial of the same flow on the tile's placed views was stopped in
its clock tree stage: a placed view has no tree, so its clock pin carried
the tile's whole clock net (1,019 fF), and the top's tree came out with
more than 3 ns of insertion. A global route of that trial's placement
showed where the top's overflow came from: with a flat adjustment of 0.25
the router needed 30 rounds (32 minutes in R04), and with the per-layer
adjustments of commit ``06d6d33`` it ended with no overflow in 13 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold WNS
     - Cells (no taps)
     - SLVT
   * - placement (ideal clocks)
     - -323.5 ps
     - -88.8 ps
     - 20,376
     - 4.9%
   * - clock tree
     - -461.6 ps
     - +10.0 ps
     - 25,640
     - 8.3%
   * - global route
     - -449.8 ps
     - +8.7 ps
     - 26,962
     - 7.9%

Synthesis now keeps one weight-valid register per tile, one start register
per column and one reset register per column (16 registers, where R04 had
one net from a single weight-valid register to all eight tiles).

The clock tree stage took 4,219 hold cells, and the global route stage
1,238 more. ``lite_clk`` got 33 root buffers, which bring its mean
insertion at the top's registers to 552.8 ps against 554.0 ps for
``core_clk``. The global route ended with no overflow on any layer, 13.3%
of the capacity used and 536 mm of wire, in 11 minutes.

Every setup miss of the flow's report starts or ends at a chain port,
where the north tiles' chains pass the south tiles' scan feedthroughs::

    -323.5  scan_in[16]  ->  g_column[3].u_north/scan_in[0]

These paths are false in the ``func`` mode and timed at 10 ns in
``scan_shift`` (Specification, Scan). The flow's own SDC, which has no
mode, still times them at 1 GHz. The one real miss left at global route is
``core_rst_n``, which enters the sequencer's start logic without a
register and arrives 122.6 ps late at ``u_sequencer.control_rows``; a
hold cell of 140 ps sits on the shared part of that path.

The detailed route ran for 2 h 15 min at 6 threads beside the tile's
routes. Its passes ended with 7,257, 640, 321 and then one violation (an
M4 spacing marker) that the router kept through more than 30 further
passes. A process-kill command meant for the tile's second route matched
this route's command line too and stopped it in its 38th pass, before it
wrote its database, so this run has no routed top, no GDS and no top
sign-off run. This route would also have lacked the router's patches,
since its stage then wrote the database after extraction (run R08).
