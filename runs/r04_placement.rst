First placement of both levels
==============================

The tile and the top were placed on the floorplan of the Specification
with the stages in ``flow/`` (8 threads), from the RTL of commit
``d9f3ec1`` and the flow as committed in ``b3590d0``, before the clock
port's driving cell was added to the tile's SDC. Timing is at SS (0.63 V,
100 C) with 5% derates, ideal clocks and placement parasitics. The tile's
views for the top were written from its placed database, so every top
figure that rests on them, or on the typical-only SRAM views, is an
estimate.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (no taps)
     - SLVT
     - Setup WNS
     - TNS
     - Hold WNS (ideal clocks)
     - Utilization
   * - tile
     - 33,960
     - 27.5%
     - +54.5 ps
     - 0
     - -70.2 ps
     - 57.7%
   * - top (own cells)
     - 20,211
     - 4.4%
     - +11.9 ps
     - 0
     - -88.5 ps
     - 35.5% of the strip

The tile's worst paths start at its chain inputs, which pass the input
select and the advance logic before a register::

    54.5  chain_north_ready  ->  u_window/count[2]$_SDFFE_PP0P_/D
    57.7  chain_south_valid  ->  u_chain/chunk_data[0]$_DFF_P_/D

Its worst path between registers has +236.8 ps. Hold is not repaired before
the clock tree, and the -70 ps is the hold budget at the tile's inputs.

The top's global route (``flow/scripts/global_route.tcl``) finished with
no overflow on any layer, 15.9% of the capacity used, 656 mm of wire on
23,276 nets, and no SRAM pin without an access point, so the upright SRAMs'
M4 pins can be reached. It took 32 minutes, most of them in extra rounds
that cleared early overflow. With global-route parasitics the top's setup
falls to -1461 ps (TNS -80,222 ps)::

    -1461.0  u_weight_feeder.weight_valid[0]$_SDFF_PP0_/QN  ->  g_column[3].u_south/weight_valid
    -1418.9  u_weight_feeder.g_word[2].word[91]$_DFF_P_/QN  ->  g_column[2].u_south/weight_data[91]
    -1351.8  scan_in[13]  ->  g_column[3].u_south/scan_in[1]

The failing nets are long ones. The RTL gives each tile a weight-valid
register of its own, but synthesis merged the eight equal registers into
one (``u_weight_feeder.weight_valid[0]`` is the only one left in
``1_synth.v``), which then drives every tile across the die through a
1.7 ns net. A scan input crosses the die to S3, and each tile's word
registers sit near the SRAM outputs rather than under the tile's pins. No
repair runs after global route yet, and the figures at placement, which
saw none of this, show that the placement estimate of these long nets is
far too low. The stage then stopped on an error in its own report code, after
routing, so make has no record of it; the figures come from its log.

The pin line-up check (``flow/scripts/check_lineup.tcl``, added after this
run) was later run on a copy of this run's placed top and passed::

    PASS 1538 nets in 7 chain hops and 4 feedthrough columns, 0 pin pairs on different layers, 17 tie-offs

What follows: keep the per-tile feeder registers apart through synthesis
and place them under the tiles' pins, repair after global route, and the
clock trees.
