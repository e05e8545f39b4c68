Ground lines at the top's edges
===============================

Run R19 adds VSS lines on M8 and M9 to R18's routed top by a stage after
routing, and signs the top off again. The design review's LR-20 names the
cause: the VSS mesh begins 50 um from the die's lower and left edges,
while the strip and its activation SRAMs, which draw the most current,
lie along them.

The build started from R18's databases: ``build/flow-tile`` and
``build/flow-top`` were copied from R18's clean-clone build, and ``make
-f flow/Makefile top-final`` at commit ``7e3587d`` ran only the new stage
``9_power_eco`` and ``final``, because every earlier stage's stamp still
held the hashes of its inputs (``git diff --stat 573d3b2 7e3587d`` names
only ``Makefile``, ``signoff/pending``, ``flow/level.mk`` and the new
``flow/svu_top/power_eco.tcl`` among the flow's files). The tile was not
built or signed off again; the top's ``levels`` check read R18's tile
report for the same tile GDS. R19 is therefore not a clean-checkout
build.

Cause
-----

In R18 the worst VSS drop, 21.7 mV, lay in activation SRAM 0, a
256x64 SRAM 16.7 um wide at x = 5.2 to 21.9 um and y = 3.5 to 45.5 um.
Its ground current reaches the mesh through the VSS M7 straps at x =
2.8, 13.6 and 24.4 um, which meet the first VSS M8 line at y = 41.2 um;
a 0.544 um M7 strap has 0.74 ohm per um at the command's 0.401 ohm per
square. A hand estimate with the SRAM's 4.3 mA shared by those straps
puts about 12 of the 21.7 mV on the 17 um climb from the SRAM's middle;
the analysis writes voltages only at cell pins, so the share was not
read from it. Binned in 20 um squares (worst cell pin in each), the
analysis's output showed the whole lower edge at 6 to 10 mV on VSS
against 2 to 5 mV on VDD, whose first M8 bundle (y = 16.2 to 33.8 um)
lies over the strip's lower half.

Trials
------

Each trial applied ``flow/svu_top/power_eco.tcl`` (or an earlier form of
it) to R18's final database and ran ``signoff run signoff/svu_top.toml
--only power,ir`` in a clone of its own, with the trial database as the
top's layout:

.. list-table::
   :header-rows: 1

   * - Trial
     - Lines added
     - VSS drop
   * - A
     - three M8 lines at y = 3.2, 7.2, 11.2 um; tiles without power
     - 2.377% (16.6 mV)
   * - B
     - A and three M9 lines at x = 4.4, 8.4, 12.4 um; tiles without power
     - 2.20% (15.4 mV)
   * - B
     - the same, each tile at its run's power
     - 2.2136% (15.5 mV)
   * - C
     - B, with the VSS bumps moved to the VDD bumps' rows (y = 25 + 50j)
     - 3.6993% (25.9 mV)
   * - D
     - B and one VSS line in each gap beside a VSS bundle (10 on M8, 16
       on M9)
     - 1.9219% (13.5 mV)

The first runs of A and B left the tile's sign-off folder out of their
clones, so the tiles counted no power (68.0 mW in all against 148.6);
B was run again with it. VDD read 1.066 to 1.068% in every trial. In C
the bumps no longer sit where the VSS M8 and M9 lines cross, so the
current of the M8 lines must cross up to 25 um of M9 to reach a bump,
which is the likely reason that the drop rose (not traced further); the
bump plan stays as it was. Every trial's worst point is the same
instance pin of activation SRAM 0, (13.544, 24.24) um.

The stage
---------

``9_power_eco`` (``flow/svu_top/power_eco.tcl``, commit ``7e3587d``)
reads the routed database, takes the VSS M7, M8 and M9 lines that the
power stage built and the grid's own via arrays (``via7_8_544_1600`` and
``via8_9_1600_1600``), and adds:

* three 1.6 um M8 lines along the lower edge (y = 3.2, 7.2, 11.2 um) and
  three M9 lines along the left edge (x = 4.4, 8.4, 12.4 um), inside the
  first VDD bundles;
* one 1.6 um line in the middle of each gap between a VSS bundle and its
  VDD neighbour, where the gap leaves 2.4 um on both sides: 10 on M8 and
  16 on M9, so that each VSS bundle has seven lines;
* a V7 array wherever a new M8 line crosses a VSS M7 strap, and a V8
  array wherever a new line crosses a VSS line of the other layer.

It stops if a new line comes within 2.4 um of another net's shape on its
layer, or if no V7 array joins the M8 lines. In R19 it printed::

    gap lines: 10 on M8, 16 on M9
    edge lines added: 13 on M8, 19 on M9, 513 V7 and 1242 V8 arrays
    9_power_eco: 29.54 s, 315584 kB

The final stage (fill, DEF, netlist) took 56 s and the GDS a few minutes
more. The netlist ``final.v`` is byte-identical to R18's. The extracted
parasitics differ from R18's, since the new M8 lines lie over M7 signal
wires.

Top sign-off
------------

``signoff run signoff/svu_top.toml -j 14 --record`` at commit
``7e3587d``, with ``svu_top:ir`` off the pending list, ended::

    SIGNOFF PASS svu_top: 30 passed; not applicable: frozen, antenna, faults, record

the first SIGNOFF PASS of the top. Lock, the pin order (``rebuilt``),
``grid`` (VSS in one piece, fed), ``routing`` (0 violations, 0 nets
above M7, none above M9), DRC (250 of 1,247 windows) and LVS passed.

.. list-table:: Top, whole run of R19 against R18
   :header-rows: 1

   * - Figure
     - R18
     - R19
   * - static drop VDD / VSS
     - 1.068% / 3.094% (21.7 mV)
     - 1.067% / 1.922% (13.5 mV), worst at activation SRAM 0
   * - func setup WNS at SS / TT / FF
     - +6.0 / +113.3 / +160.1 ps
     - +5.9 / +113.2 / +159.4 ps
   * - func hold WNS at SS / TT / FF
     - +10.3 / +15.7 / +10.0 ps
     - +11.0 / +15.7 / +9.9 ps
   * - scan_shift setup WNS at SS
     - +5,944.8 ps
     - +5,945.2 ps
   * - signal slew, worst at SS
     - 223.9 ps, none over 250
     - 223.8 ps, none over 250
   * - clock slew at TT
     - 46.5 ps
     - 46.5 ps
   * - core port-register skew at SS / FF
     - 18.1 / 30.7 ps
     - 18.0 / 30.9 ps
   * - power at TT
     - 148.6 mW
     - 148.6 mW
   * - DRC markers in stock classes
     - 165,613 in 18 classes (62,702 V7.M8.AUX.2)
     - 183,967 in 18 classes (81,056 V7.M8.AUX.2)

The rise in stock-class markers is all in V7.M8.AUX.2 (+18,354), the
class of a V7 cut as wide as its M8 line, which the stage's 513 new V7
arrays add to; the other 17 classes kept their counts. The command does
not judge these classes.

The VSS drop passes with 0.08 points (0.5 mV) to spare, still at
activation SRAM 0; the VDD drop has 0.93 points.

The worst paths of the top::

    setup/func/SS   +5.879 ps  core_rst_n to u_sequencer.control_start[0]$_DFF_P_/D
    hold/func/SS   +10.959 ps  g_column[2].u_south/ft_south_result_data[4] to u_result_collector.g_tile[5].g_word[10].stored[4]$_DFF_P_/D
    hold/func/FF    +9.892 ps  g_weight_memory[5].u_port.address[6]$_DFFE_PP_/QN to g_weight_memory[4].u_sram.u_macro/addr_in[6]
    output_hold/func/FF  +10.406 ps  u_registers.irq$_SDFF_PN0_/QN to irq

Own checks
----------

* Final floorplan check of the top (``make -f flow/Makefile
  top-check_final``): utilization 39.5% against 52%, **failed** as
  listed; SLVT 10.6% (3,301 of 31,252 cells); pin sides, macros and scan
  chains passed.
* Flat timing (``make flat-timing``) on R19's sign-off netlist and
  parasitics and R18's tile, all four runs passed::

      slow_func        setup WNS +31.2 ps     hold WNS +2.6 ps   PASS
      slow_scan_shift  setup WNS +5941.5 ps   hold WNS +22.5 ps  PASS
      fast_func        setup WNS +143.4 ps    hold WNS +7.5 ps   PASS
      fast_scan_shift  setup WNS +6430.1 ps   hold WNS +8.6 ps   PASS

  R18 read +33.5 / +2.0, +5,941.3 / +21.9, +143.5 / +7.5 and +6,430.4 /
  +8.6 ps. Tile-to-tile hold was at least +180.0 ps at SS and +83.4 ps at
  FF, and the core and lite crossings' hold at least +93.5 ps at SS and
  +10.9 ps at FF.
* Array skew (``make skew``), PASS at both corners::

      SS  array 49009 registers  min 367.2  max 465.2  mean 396.1  skew 97.9 ps
          top    6129 registers  min 400.8  max 465.2  skew 64.3 ps
          tile clock pins  min 207.8  max 223.7  window 15.9 ps  window + 0.1 x max 38.3 ps
      FF  array 49009 registers  min 248.7  max 300.0  mean 277.4  skew 51.3 ps
          top    6129 registers  min 248.7  max 294.0  skew 45.3 ps
          tile clock pins  min 156.8  max 172.1  window 15.3 ps  window + 0.1 x max 32.5 ps

  R18 read 98.4 and 51.0 ps; the small shifts come from the parasitics
  that the new M8 lines add over M7 wires. The SS figure keeps 2.1 ps of
  margin.

* ``make handoff TILE_RUN=R18 TOP_RUN=R19 HANDOFF=build/handoff_r19``
  took 396 s and read every view back ``ok``: the top's LEF (694 pins)
  and GDS agree on the 424.008 x 288.522 um outline, and each Liberty has
  its 692 ports and both clocks. The top's GDS grew from 171.2 to
  171.3 MB; its LEF is 112 kB and each SPEF 68.6 MB.

Not run on R19: the tile's flow and sign-off (R18's stand for the same
tile GDS), the line-up (it reads the placed database, which R19 did not
rebuild), the scan shift (the top's netlist is byte-identical to R18's,
whose run passed) and ``--release``.
