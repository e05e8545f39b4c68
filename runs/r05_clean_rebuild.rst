Clean rebuild through placement and a second global route
=========================================================

A fresh clone of commit ``5e34829`` ran ``.ci/run`` with an empty home
folder: model tests, the four-state reset simulation, the bench at both
levels, the mutant draw, the tile's flow through global placement with its
checks, the tile's placement and views, the top's synthesis and
``signoff --early`` at both levels. All eight steps passed in about 22
minutes (``ci: 8 passed, 0 failed``). The tile's placement reproduced run
R04 exactly.

The top was then placed and routed globally in the same build (8 threads).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells (no taps)
     - SLVT
     - Setup WNS at SS
     - TNS
     - Hold WNS (ideal clocks)
   * - tile
     - 33,960
     - 27.5%
     - +54.5 ps
     - 0
     - -70.2 ps
   * - top (own cells)
     - 20,228
     - 3.3%
     - +43.6 ps
     - 0
     - -88.6 ps

The top's placement took 65 s and its global placement 452 s. The top
differs from R04 in its SDC (the clock ports' driving cell and the case
analysis of the north tiles' scan enable) and in the tile's typical view.
``top_placed.png`` shows this placement: the feeder logic gathers under
the middle columns, and little logic sits under S3, whose long nets failed
timing after the global route of R04.

The second global route was stopped after 39 rounds of overflow removal
(about 52 minutes, against 31 rounds and 32 minutes in R04), because it was
not converging within the time left, so this run has no routed figures.
The global router prints no overflow count between rounds, so the figure
at the stop is not known. Its stage script, changed after R04, has still
not run to its end.
