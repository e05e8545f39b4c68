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
but its reroute left one M2 short between a net that it touched
(``_00374_``, which gained hold cell ``hold15578``) and a held net
(``_13615_``), at x = 281.84 um, y = 42.30 um. The router never rips up a
held net, so it could not mend the short.

Two fixes followed before the run went on (commits ``03aa27d`` and
``d6a48d1``):

* The marked nets are routed again in a stage of their own,
  ``9_route_markers``, with every other net held. A second detailed route
  in the ECO's own session had lost the held net's pin access (DRT-0215
  and DRT-0218), while a fresh session routed it clean:

  ::

      route markers: 1 markers before, on 2 signal nets: _00374_ _13615_
      route markers: 34217 nets held as special wiring
      route markers: detailed route took 34 s
      route markers: 0 markers left on 0 nets, 0 nets unrouted

* The final stage renames nets that share an instance's name. The clock
  tree stage had named 372 delay buffers and the nets that they drive
  alike (``clock_delay10000``), and sign-off's Yosys refused the netlist.
  The tile has no such net, and its views came out byte for byte equal;
  its sign-off ran again on the new GDS and ended SIGNOFF PASS (28
  passed).

Sign-off
--------

The final layout was signed off with ``signoff run signoff/svu_top.toml -j
10 --record`` (flow of commit ``d6a48d1``), the tile's run on its new GDS
running beside it. The run ended SIGNOFF FAIL with 18 checks passed. Eight
checks failed only because their pending rows, all from R11, no longer
fail (gatesim, equiv, rtl, routing, power, slack, constrained, record).
The levels check found no tile run on the tile's GDS, because the tile's
run had emptied its folder when the top's began. Run alone afterwards
(``--only levels``), it passed. Three checks are open:

::

    OPEN  ir           0 of 2 items passed
            error drop/VDD: power.sources: ['M9', 25.0, 25.0] lies on no wire of VDD
    OPEN  electrical   13 of 19 items passed
            fail slew/func/SS: 131 pins over; worst u_result_collector.g_tile[3].g_word[1].stored[17]$_DFF_P_/SI 0.3823 ns (at most 0.25)
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 227.96 ps (at most 60), u_result_collector.g_tile[3].g_word[9].stored[23]$_DFF_P_/CLK; 77 of 6239 pins over

The M8 and M9 mesh lines lie 0.8 um off the bumps (Design review, LR-17).
The slew misses come from nets that serve result collector registers on
both sides of a weight SRAM, routed around the SRAM's lower end. One
clock leaf of tile 3's collector runs from y = 52 um down to y = 0.5 um,
along the die's edge and back up (Design review, LR-18). Both are fixed
in the flow for run R16.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - R11
     - R15
   * - setup WNS, func, SS / TT / FF
     - -42.7 ps at SS
     - +0.7 / +112.3 / +158.6 ps
   * - hold WNS, func, SS / TT / FF
     - -6.9 ps at FF
     - +5.3 / +13.5 / +9.8 ps
   * - setup WNS, scan_shift, SS
     - not in the record
     - +5,939.5 ps
   * - port-register skew
     - 65.4 ps at SS
     - 33.4 ps at FF
   * - clock latency at SS, skew over the top's registers
     - not in the record
     - 418.9 ps, 79.8 ps
   * - clock slew at TT
     - 98.6 ps on 92 pins
     - 228.0 ps on 77 pins
   * - signal slew at SS
     - 505 ps on 46 pins
     - 382 ps on 131 pins
   * - gate-level runs, equivalence
     - 11 of 22, 4 SRAM inputs differ
     - 22 of 22, equivalent
   * - power (workload, TT)
     - not measured
     - 68.04 mW, of which 58.93 mW in the tiles and SRAMs
   * - DRC (250 of 1,247 windows), LVS
     - 1 router marker, clean
     - no marker beyond the stock classes, clean
   * - placed cells, SLVT
     - 26,689, 8.8%
     - 31,154, 10.4%

The worst setup path at SS starts at ``core_rst_n`` and ends at
``u_sequencer.control_start[0]`` with 0.7 ps to spare. Hold at SS is worst
from tile 3's result data to its collector register (5.3 ps). The scan
shift simulation passed on the final netlist: 35 chains, 49,119 flops.
The strip is 39.5% used (``top-check_final``), against 52% and the bound
of 40.0%.

Flat timing and array skew
--------------------------

``make flat-timing`` and ``make skew`` read both levels' final netlists
and the sign-off runs' parasitics (tile R13, top R15):

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Hold WNS
     - Verdict
   * - SS, func
     - +30.3 ps
     - -4.1 ps on 8 endpoints
     - FAIL
   * - SS, scan_shift
     - +5,940.9 ps
     - +22.5 ps
     - PASS
   * - FF, func
     - +144.4 ps
     - +7.5 ps
     - PASS
   * - FF, scan_shift
     - +6,429.7 ps
     - +8.6 ps
     - PASS

::

   failing hold       -4.1 ps  from g_column[3].u_south/u_result_drain/result_data[25]$_DFF_P_/QN to u_result_collector.g_tile[3].g_word[11].stored[25]$_DFF_P_/D
   tile_to_tile    hold   worst      179.5 ps over 2599 paths
   feedthrough     hold   worst       -1.8 ps over 2600 paths

Every tile-to-tile hop and every core/lite crossing meets setup and hold
at both corners. The eight hold misses end at result collector registers
of tiles 3 to 5, which the top's own run meets by 5.3 ps at SS. The flat
run reads the tiles' inner clock arrival where the top's own run reads the
tiles' views, and here it read 9.4 ps less hold.

.. list-table::
   :header-rows: 1

   * - Array skew
     - R11
     - R15, SS
     - R15, FF
   * - registers of the array, skew
     - 185.7 ps (SS), 133.2 ps (FF)
     - 117.3 ps
     - 74.3 ps
   * - top's registers: min, max, mean
     -
     - 400.4, 480.2, 418.9 ps
     - 248.8, 323.1, 262.0 ps
   * - tile clock pins: window, window and a tenth of the latest
     - 74.2 ps, 104.4 ps (SS)
     - 16.7 ps, 38.7 ps
     - 15.9 ps, 32.8 ps

The new tree brings the tile clock pins within 16.7 ps, well inside the
30 ps that the hop's hold budget allows. The array's skew still misses at
SS. The top's latest registers are those behind the slow clock leaves of
LR-18, and the tiles' registers arrive 24 to 41 ps ahead of the top's
mean at SS, while at FF they lie inside the top's spread. The tree stage
balances the tile pins with the tiles' insertion taken from R11 (183 ps
at SS), and the routed tiles of R13 show about 175 ps.

``top_routed_r15.png`` shows the routed top of this run before its ECO
and fill, with the tiles and SRAMs labelled (ACT is an activation SRAM),
drawn by ``scripts/layout_picture.py --label-macros`` from a DEF written
from ``9_route.odb``.
