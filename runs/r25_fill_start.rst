Top laid out again for the fill and start mend
==============================================

The RTL of the top changed after the freeze to mend three faults of the
fill and start path (Design review, FS-1 to FS-3). The tile did not
change. Two runs laid the top out again:

* Run R25 is a fresh clone of ``c8d79be`` with an empty top build folder
  and the tile's build folder copied in from this session's tile run
  (``make -f flow/Makefile top-final``, 20:31 to 22:01 on 23 December,
  14 threads). It was fast-forwarded to ``928fe22`` before its sign-off,
  a change of the bench and the documents only. The tile's run in the
  working tree (19:10 to 20:23, 10 threads, flow inputs of ``e867b5c``)
  came out with the figures that run R21 recorded. Its GDS step first
  failed (``generate_klayout_tech.py: Permission denied``), because the
  top's call of the tile's flow cleared ``PYTHON_EXE``; ``e6b748c`` passes
  it on.
* Run R26 is a fresh clone of ``2ff0001`` that takes R25's stages up to
  the detailed route (``9_route``), whose inputs did not change, and
  runs the route ECO and every later stage with the two flow fixes
  below. It was fast-forwarded to ``ab0f57f`` before the marker stage.
  The tile's views were taken as they were (``TILE_FROM_FLOW=0``),
  because the changed ECO code cannot act in the tile, which splits no
  clock leaf in any pass and has no wire over another cell's shapes.

The machine had been replaced before this session, so every stage ran
here from committed files. Nothing of R24's build was reused.

R25
---

The flow's own counts at SS (hold at both corners):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - placement (ideal clocks)
     - +78.0
     - -95.4
   * - clock tree
     - +9.7
     - +8.8
   * - global route (544,657 um)
     - +0.6
     - +10.0
   * - detailed route
     - -3.8
     - -21.6
   * - ECO passes 1, 2, 3
     - +23.0, +23.3, +23.3
     - -52.6, 0.0, +10.0
   * - layer stage, clock ECO, markers
     - +22.8, +23.2, +23.2
     - +8.6, +10.0, +10.0

The first ECO pass split 17 clock leaves, all of them leaves of the
result collector's words for tile 3, and the second split two of the new
split nets again. The clock ECO then read::

    clock ECO: top registers 419.1 to 530.3 ps (SS), 263.8 to 324.4 ps (FF)
    clock ECO: kept root SL, middle R, sides R, leaves SL (3 buffers swapped)
    clock ECO: predicted array 111.2 ps (SS), 60.6 ps (FF)

The latest register, ``g_tile[3].g_word[6].stored[13]``, sat behind two
BUFx4 in series, about 35 ps after every other split register, and no
choice for the tile branch could bring the array under 111.2 ps at SS
(Design review, LR-24).

R25's top sign-off (``signoff run signoff/svu_top.toml -j 8 --record``)
read **SIGNOFF FAIL**, 28 checks passed and two failed, on one net::

    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: fill_weight_data[20] to the inside of u_fill.weight_data[82]$_DFF_P_
    FAIL  routing      5 of 8 items passed
            fail rules/Short/M2: 1 ...: fill_weight_data[20] and inst:u_fill.weight_data[82]$_DFF_P_ at 78.356 40.653 um

The first ECO pass had resized that scan flop from SDFHx1_ASAP7_75t_L to
SDFHx2_ASAP7_75t_R and moved it a row up (y 39.960 to 40.500 um), under
the M2 wire of a net that the pass did not route again. The router held
that net as special wiring and reported no marker, and no later stage
looked (LR-25). Setup was +23.5 ps at SS and hold +10.0 ps at FF. The
tile's sign-off in R25's clone read **SIGNOFF PASS** (27 checks) with
setup +24.1 ps at SS and hold +10.0 ps at FF, R21's figures.

The fixes
---------

* ``flow/scripts/route_eco.tcl`` (``2ff0001``): a split net that is
  still slow gives its far registers a buffer on the leaf above it, so no
  register sits behind two split buffers.
* ``flow/scripts/cell_shorts.py`` and the marker stage (``ab0f57f``):
  every signal net's M1 and M2 wire is checked against the shapes of the
  cells that the net does not connect to, within 17 nm. Each net found is
  routed again, and the stage fails if one remains. On R25's final
  database the check found exactly ``fill_weight_data[20]`` and exited
  with status 1, and on the tile's final database it found none.

R26
---

The first ECO pass wrote a database with the same SHA-256 as R25's. The
second split the same two nets, now on the leaves above them::

    route ECO: split clock_split_net15840, 1 of 8 registers behind a buffer on clknet_2_0__leaf_u_result_collector.g_tile\[3\].g_word\[6\].u_word_gate.gated_clk, 116 ps of clock slew
    route ECO: split clock_split_net15848, 5 of 5 registers behind a buffer on clknet_2_1_0_u_result_collector.g_tile\[3\].g_word\[11\].u_word_gate.gated_clk, 107 ps of clock slew

The clock ECO kept RVT at the root and LVT in the middle, at the sides
and at the leaves (12 buffers swapped)::

    clock ECO: top registers 419.1 to 490.0 ps (SS), 263.8 to 304.2 ps (FF)
    clock ECO: predicted array 70.9 ps (SS), 54.7 ps (FF)

The marker stage found the same wire over the same flop, routed it
again in 26 s, and its check of the output found none::

    cell shorts: 1 of 34495 nets within 17 nm of another cell's shapes, 7 s
    route markers: 0 markers left on 0 nets, 0 nets unrouted
    cell shorts: 0 of 34495 nets within 17 nm of another cell's shapes, 7 s

The flow's last count was +23.1 ps of setup at SS and +10.0 ps of hold.

Sign-off and the project's checks
---------------------------------

``signoff run signoff/svu_top.toml -j 10 --record`` on R26 read
**SIGNOFF PASS** (30 checks; 22:51 to 23:20). For its ``levels`` check
the tile's sign-off folder was copied from R25's clone, whose 35 input
files are byte for byte the same in R26's clone. Afterwards
``fill_start`` joined the tile's list of runs (``8bf0d6f``), and the
tile's sign-off ran again in R26's clone (``-j 6 --record``, 23:25 to
23:38): **SIGNOFF PASS**, 27 checks, bench 15 of 15, gate-level 24 of 24,
coverage 376 of 376 lines and 126 of 126 branches, mutants 29 of 30 and
20 of 20, setup +24.1 ps at SS and hold +10.0 ps at FF (R21's figures).
Moving the copied folder aside emptied the tile's SPEF under a first run
of ``make skew`` and ``make flat-timing``, which failed at FF with
``cannot read file .../svu_tile/parasitics/FF.spef``; both ran again
afterwards. ``--record`` wrote both levels' figures to
``runs/signoff.csv``.

.. list-table:: Sign-off slack, R26's top and the tile (ps)
   :header-rows: 1

   * - Level, mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - top, func
     - +24.0
     - +157.9
     - +214.9
     - +25.1
     - +16.1
     - +10.0
   * - top, scan_shift
     - +5,949.7
     - +6,254.9
     - +6,424.4
     - +25.1
     - +16.1
     - +10.0
   * - tile, func
     - +24.1
     - +115.2
     - +165.9
     - +14.6
     - +11.3
     - +10.0
   * - tile, scan_shift
     - +3,670.2
     - +3,768.4
     - +3,824.3
     - +14.6
     - +11.3
     - +10.0

Other figures of the top: clock slew 47.7 ps at TT (0 of 6,242 pins
over), signal slew 233.8 ps at SS, port-register skew 25.4 ps at SS and
11.3 ps at FF (core) and 6.0 ps (lite), IR drop 0.959% on VDD and
1.922% on VSS (13.5 mV at activation SRAM 0), 148.6 mW at TT in the
workload, 31,431 cells (7.5% SLVT), 489,920 um of wire, 182,753 DRC
markers in the stock classes on 250 of 1,247 windows, LVS and routing
clean, gate-level bench 24 of 24.

Setup at SS and hold at FF are both at the top's own registers
(``u_result_collector.beat_index[2]`` to ``output_data[134]``, and the
fill slice's scan hop), as in R22 and R23.

``make margins`` passed at both levels. ``make skew``
passed: 70.9 ps at SS over all 49,012 registers (the top's own 418.2 to
489.1 ps, every tile inside that span) and 56.9 ps at FF, the tile clock
pin window 21.0 and 18.5 ps, window and derate 49.1 and 37.7 ps; the
clock ECO had predicted 70.9 and 54.7 ps. ``make flat-timing`` passed all
four runs: func at SS setup +24.0 ps and hold +20.7 ps, scan_shift at SS
+5,914.8 and +27.3 ps, func at FF +195.8 and +10.0 ps, scan_shift at FF
+6,378.7 and +10.0 ps. The line-up passed (1,538 nets pin to pin, 17
tie-offs), ``make scan-shift`` passed (tile 5,360 of 5,360 flops; top
49,122 of 49,122 flops on 35 chains, 237 s), and the outline check
passed. The final floorplan check passed at the tile and failed at the
top on the strip's utilization alone (39.6%, listed in
``signoff/pending``).

Against earlier runs
--------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - R23 (old RTL)
     - R25
     - R26
   * - top setup at SS (sign-off)
     - +28.1 ps
     - +23.5 ps
     - +24.0 ps
   * - top hold at FF (sign-off)
     - +10.0 ps
     - +10.0 ps
     - +10.0 ps
   * - top registers at SS (clock ECO)
     - 423.1 to 497.6 ps
     - 419.1 to 530.3 ps
     - 419.1 to 490.0 ps
   * - array skew at SS and FF
     - 74.5 and 70.6 ps (``make skew``)
     - 111.2 and 60.6 ps (predicted)
     - 70.9 and 56.9 ps (``make skew``)
   * - routing and LVS
     - pass
     - fail (one short)
     - pass
   * - top cells, SLVT share
     - 31,805
     - not counted
     - 31,431, 7.5%
   * - IR drop VSS, power at TT
     - 1.934%, 148.7 mW
     - not recorded
     - 1.922%, 148.6 mW

Not run or not checked
----------------------

R25's own checks other than the clock ECO's prediction were not run,
since R26 replaced it. R26's stages before the route ECO are R25's, and
R26 did not rebuild the tile's views. ``--release``, the hand-off and a
tag were not run (release 1.0.1 is deferred).
