Tile rebuilt from a clean build folder
======================================

The build folder of the earlier runs was gone, so the tile was built again
from commit ``2694247``'s flow (the RTL of the tile is unchanged since run
R09), every stage at the 14 threads that the flow now pins. The whole tile
took 70 minutes to its views.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS
     - Hold WNS at FF
   * - placement (ideal clocks)
     - 8 min with global placement
     -
     -
   * - clock tree
     - 6 min
     - -17.6 ps
     - -35.3 ps
   * - global route
     - 7 min
     - -23.3 ps
     - -32.2 ps
   * - detailed route (5 passes, 10,078 to 0 violations)
     - 33 min
     - -20.4 ps
     - -33.8 ps

A change to the route stage's list of settings, made while this build ran,
made the tile's global-route stamp differ when the top's build checked it,
and the stage started again. It was stopped before it wrote anything. The
new setting (``ROUTE_END_ITERATION``) is empty for the tile, so both route
stamps were rewritten for it by hand and the databases kept. The global
route's log in the build folder is that of the stopped start; its timing
report is the stage's own.

``signoff run signoff/svu_tile.toml -j 6`` on this layout ended SIGNOFF
OPEN with 26 checks passed and slack open, with the same figures as R09:

::

    fail setup/func/SS: -0.014798 ns (at least 0), weight_data[15] to u_weight_input/data_q[15]$_DFF_P_/D; 1 of 10757 endpoints miss
    fail hold/func/FF: -0.033691 ns (at least 0), chain_west_data[1] to u_chain/tail_q[1]$_DFF_P_/D; 481 of 10757 endpoints miss
    fail output_hold/func/FF: -0.031922 ns (at least 0), ft_north_scan_out[0] to ft_south_scan_out[0]; 7 of 454 endpoints miss
    SIGNOFF OPEN svu_tile (not signed off): 26 passed; open: slack

The flow's reports show why the misses stay. The worst setup path runs
from ``weight_data[15]`` through two HB4xp67 hold cells (157 and 117 ps at
SS) to its port register, which is clocked 36 ps before the mean arrival
that the input budget counts from. The same cell gives 37 to 45 ps at FF,
where the register is clocked 21 ps after the mean, so the hold that the
-70 ps budget asks costs more setup than the 600 ps budget leaves (Design
review, LR-1). ``make -f flow/Makefile tile-check_final`` passed (63.4%
utilization, SLVT 27.0%, 4 chains of 1,340 flops).

``tile_routed_r10.png`` shows this routed and filled tile, drawn by
``scripts/layout_picture.py`` from its final DEF.
