Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - R01
     - tile
     - ``c6597c2``
     - synthesis at 8 and 6 lanes
     -
     -
     -
     -
     -
     - 5,794 and 4,401 um2 of cells
     - r01_trial_synthesis.rst
   * - R02
     - top
     - ``c6597c2``, ``cd7a4b9``
     - bench on RTL
     -
     -
     -
     -
     -
     -
     - r02_first_bench.rst
   * - R03
     - top
     - ``d9f3ec1``, ``d8b02c2``
     - mutants on RTL
     -
     -
     -
     -
     -
     -
     - r03_mutants.rst
   * - R04
     - tile
     - ``d9f3ec1``
     - placement
     - +54.5
     - 0
     - -70.2 (ideal clocks)
     -
     -
     - 33,960 cells, 57.7%
     - r04_placement.rst
   * - R04
     - top
     - ``d9f3ec1``
     - global route
     - +11.9 placed, -1461 routed
     - 0 placed, -80,222 routed
     - -88.5 (ideal clocks)
     - 0
     -
     - 20,211 cells, 35.5% of the strip
     - r04_placement.rst

   * - R05
     - tile
     - ``5e34829``
     - placement (clean rebuild, CI)
     - +54.5
     - 0
     - -70.2 (ideal clocks)
     -
     -
     - 33,960 cells, 57.7%
     - r05_clean_rebuild.rst
   * - R05
     - top
     - ``5e34829``
     - placement; global route stopped
     - +43.6 placed
     - 0 placed
     - -88.6 (ideal clocks)
     - not known at the stop
     -
     - 20,228 cells
     - r05_clean_rebuild.rst

No run has reached detailed routing, so no DRC count exists yet.
``top_placed.png`` is the top after placement in run R05, drawn by
``scripts/layout_picture.py`` from the placed DEF.
