Top build with corridors at the SRAM pin edges
==============================================

Run R15 builds the top again from the floorplan (commit ``0d6a645``), with
the netlist and the tile views of run R14. The only change is a soft
placement blockage 5 um wide beside each SRAM's pin edge, over the SRAM's
height, which keeps the placer's cells out of the channels where the
SRAMs' wires leave their pins (run R14). Repair buffers may still go
there.

.. list-table::
   :header-rows: 1

   * - Global route
     - R14
     - R15
   * - extra passes to clear overflow, router time
     - 35, 38 min
     - 16, 10 min
   * - overflow at the end
     - 0
     - 0
   * - wire length
     - 713,263 um
     - 558,242 um
   * - slew violations found by repair
     - 526 (1,426 buffers)
     - 101 (141 buffers)
   * - setup WNS at SS before and after repair
     - -1,308.5 and -159.2 ps
     - -52.3 and -20.4 ps
   * - setup TNS at SS after repair
     - -2,187.3 ps
     - -250.5 ps
   * - hold WNS after repair
     - -5.6 ps
     - +3.2 ps
   * - stage time
     - 92 min
     - 25 min

At the clock tree stage the run stood at -20.5 ps of setup and +8.6 ps of
hold (R14: -17.0 and +8.1), and the stage's model of the array's spread
gave 44.8 ps. The global route's remaining misses all start at
``core_rst_n``:

::

    setup WNS -20.4 ps, TNS -250.5 ps
    hold WNS 3.2 ps at both corners, propagated clocks
       -20.4  core_rst_n  ->  u_weight_feeder.rows_sent[5]$_SDFFE_PP0P_/D
       -18.0  core_rst_n  ->  u_activation_feeder.words_read[3]$_SDFFE_PP0P_/D
     3.2  u_fill.weight_data[190]$_DFF_P_/QN  ->  g_activation_memory[0].u_sram.u_macro/wd_in[62]

With no overflow and setup within 21 ps, the detailed route was started.
It ended after 96 minutes with 0 violations (8,089 after the first pass,
705 after the second), so the M4 marker at the activation SRAMs is gone.
With extracted parasitics the routed top meets setup at SS and misses
hold:

::

    setup WNS 9.8 ps, TNS 0.0 ps
    hold WNS -22.5 ps at both corners, propagated clocks
         9.8  core_rst_n  ->  u_sequencer.control_start[0]$_DFF_P_/D
        16.5  result_tready  ->  u_result_collector.u_slice.out_data[144]$_DFFE_PP_/D

The route ECO stage then repaired hold on the routed database, with the
route's SPEF read for each corner, in 12 minutes:

::

    route ECO routed   slow corner:  setup WNS 9.8 ps  hold WNS -22.5 ps
    route ECO routed   fast corner:  setup WNS 164.8 ps  hold WNS -3.4 ps
    route ECO: 136 cells added, 0 resized or moved, 0 swapped in place
    route ECO: 273 nets to reroute (2 rebuilt by the resizer) over 1619 um of half-perimeter, 71 s into the stage
    route ECO: 33946 nets held as special wiring
    route ECO: 273 nets rerouted, 1 markers left, 0 nets unrouted
    route ECO repaired slow corner:  setup WNS 9.7 ps  hold WNS 8.7 ps
    route ECO repaired fast corner:  setup WNS 164.7 ps  hold WNS 9.9 ps
    Error: route_eco.tcl, 387 route ECO: 1 markers left and 0 nets unrouted

The repair met setup and hold at both corners in the flow's own timing,
but its reroute left one M2 short between two nets (``_00374_`` and
``_13615_``, at x = 281.84 um, y = 42.30 um), so the stage failed as it
must and renamed its database ``9_route_eco_failed.odb``. No GDS was
written and no sign-off run was made on R15 before the session ended.
The next step is to find which of the two nets the ECO touched, destroy
the other's wire too and route both again, as the ECO reroutes any net
whose wiring it cannot hold.

``top_routed_r15.png`` shows the routed top of this run before its ECO
and fill, with the tiles and SRAMs labelled (ACT is an activation SRAM),
drawn by ``scripts/layout_picture.py --label-macros`` from a DEF written
from ``9_route.odb``.
