Where two builds of release 1.0 part, and the first fixes
=========================================================

Release 1.0 failed the top's slack and array skew when its build commit
was rebuilt on a second machine of the same kind (Intel Xeon), which the
project did not run itself: setup at SS -5.867 ps from ``core_rst_n``
(R20: +5.879 ps) and 108.5 ps of array skew at SS (R20: 97.9 ps). Run R21
looks for the stage where the builds part, registers ``core_rst_n``,
closes the tile inside the new closure margins and starts the top with
both changes. It ran on this project's machine (AMD EPYC, 15 cores) in
one session, from commit ``47131ae`` for the comparison and from commits
``0d6951a`` and ``83b6929`` for the fixes.

Where the builds part
---------------------

A clone of ``47131ae`` was built stage by stage at the pinned thread
counts, and each stage's output was compared with the SHA-256 digests of
the second machine's build.

.. list-table::
   :header-rows: 1

   * - Stage
     - Tile
     - Top
   * - synthesis, floorplan, power grid, scan, global placement, placement
     - equal
     - equal
   * - clock tree
     - equal
     - equal
   * - global route
     - database differs; two runs here give the same cells, places and
       route guides, and differ from each other in the stored order of
       pin access points only
     - differs: -20.0 ps of setup at SS (TNS -179.7 ps) and +9.2 ps of
       hold here, in two runs with the same cells, places and guides;
       -22.6 ps (TNS -293.9 ps) and +9.7 ps on the second machine
   * - detailed route to ``final``
     - ``final.def``, ``final.v``, LEF and the three Liberty views equal
     - not run to the end here (see below)

``pin_access`` alone, run four times on the tile's clock tree database
(twice at one thread, twice at ten), wrote the same database each time.
The top's global route is therefore the first stage whose inputs are
equal and whose output differs. The clock tree stage is not exact either:
three later runs of the new top's clock tree stage from one placed
database, two of them side by side on a loaded machine, gave the same
cells and places, but ``optimize_mirroring`` flipped 2 to 4 of the 44,000
instances differently (13,264 or 13,266 mirrored). It repeats on one machine, so neither the
order of threads nor an unsorted list in the project's scripts explains
it. The stage's result depends on the processor inside the tools, which
was not traced further with only one of the two machines to run. The
Integration document (Build repeatability) states this, and the
Specification (Closure margins) sets margins that cover the spread seen
between the two builds (11.7 ps of setup, 10.6 ps of skew).

``core_rst_n`` at its pin
-------------------------

Commit ``0d6951a`` puts one register at the ``core_rst_n`` pin (Design
review, LR-21). The bench, coverage, mutant draws and the four-state reset
run were run again on it:

::

    svu_top   PASS bench 15 of 15, coverage lines 788 of 788, branches 330 of 330
    svu_tile  PASS bench 14 of 14, coverage lines 376 of 376, branches 126 of 126
    mutants   top 29 of 30 (20 of 20 control), tile 29 of 30 (20 of 20 control)
    reset-x   PASS, 1,242 samples, no output unknown, fill_tready at edge 27

The gate-level bench runs with the top's sign-off and was not run on the
new top.

Tile inside the margins
-----------------------

With the route ECO switched on for the tile (three passes, layer and
marker stages), the tile's flow read +1.6 ps of hold at FF after the last
pass. The second pass's setup sizing had sped up the port paths that the
first pass's hold repair had delayed (+7.0 to +1.5 ps), and the third
pass's repair then inserted nothing:

::

    [INFO RSZ-0046] Found 7 endpoints with hold violations.
        final |       0 |       0 |            0 |    +0.0% |   1.560 |   0.000 | u_chain/chunk_data[98]$_DFF_P_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst of them, from ``chain_west_data[98]``, had 200 ps of setup
slack at SS. A trial on that database inserted its two buffers only with
no setup margin at all, and none at margins of 10, 15 or 20 ps. Commit
``83b6929`` makes the sizing passes size ahead of the hold repair, and puts
a delay cell (``HB1xp67_ASAP7_75t_R``) ahead of the data pin of each
register that the repair leaves short, when the register's own setup
slack at SS is at least 60 ps. The tile built with it:

.. list-table::
   :header-rows: 1

   * - Tile, sign-off
     - R20
     - R21
   * - verdict
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS, TT, FF (func)
     - +11.9, +111.4, +163.6 ps
     - +24.1, +115.2, +165.9 ps
   * - hold at SS, TT, FF (func)
     - +12.5, +8.4, +3.0 ps
     - +14.6, +11.3, +10.0 ps
   * - cell area, placed cells
     - 5,253.6 um2, 37,223
     - 5,259.4 um2, 37,275
   * - power at TT in the workload, IR drop
     - 10.08 mW, 0.30%
     - 10.08 mW, 0.30%
   * - DRC markers in stock classes, LVS
     - 11,853, clean
     - 11,872, clean

``tile_routed_r21.png`` shows this routed and filled tile, drawn by
``scripts/layout_picture.py`` from its final DEF. ``make margins`` on
that report passed, and on a copy whose FF hold was
set to +3.0 ps it failed (``FAIL svu_tile: hold/func/FF +3.0 ps is short
of +5.0 ps``).

The top
-------

The top was started with the RTL of ``0d6951a`` against the tile views of
the build before the hold fix (``TILE_FROM_FLOW=0``), to reach the routed
top sooner. Its clock tree stage read +15.3 ps of setup (worst path from
``lite_rst_n`` to ``u_registers.axil_arready``) and +8.3 ps of hold, and
estimated the array's spread at 33.9 ps (SS) and 46.2 ps (FF). Its global
route did not settle: the router needed 47 of its 50 extra iterations and
63 minutes, against 18 iterations and 13 minutes for ``47131ae``'s top,
and ended with 759,559 um of wire against 559,250 um, with no overflow
left. The repair after it started at -853.2 ps of setup (494 endpoints),
and the run was stopped there. Both tops start the global route with
overflow of much the same size (7,348 and 5,514, most of it on M4), and
most of it lies where both have it, over the tiles. Inside the strip the
new top has 11,179 against 3,437, and 6,106 of them in one 40 um square
at x 320 to 360 um, y 60 to 90 um, between weight SRAM 5 and tile S3,
where ``47131ae``'s top has 339. The nets there are repair buffers' nets
and the gated clock leaves of the result collector. The placed cells of
the two tops spread alike in 20 um bins, so the hotspot comes from the
clock tree stage or from the detail of the placement, and it was not
traced further in this run. The top's global route is listed as open.

Clock spread by stage
---------------------

``make -f flow/level.mk LEVEL=svu_top clock_spread`` measures every
register and macro clock pin at each built stage, free and gated branches
apart. On ``47131ae``'s top:

.. list-table::
   :header-rows: 1

   * - Stage (parasitics)
     - free, SS
     - gated, SS
     - all top registers, SS / FF
     - tile clock pins, SS
   * - clock tree (placement)
     - 416.1 to 434.4 ps
     - 414.3 to 438.6 ps
     - 24.3 / 33.2 ps
     - 227.5 to 230.7 ps
   * - global route (global-route estimate)
     - 430.4 to 484.0 ps
     - 428.8 to 513.4 ps
     - 84.6 / 80.2 ps
     - 314.8 to 336.9 ps
   * - detailed route (the stage's SPEF)
     - 399.3 to 453.6 ps
     - 407.5 to 482.1 ps
     - 82.8 / 65.7 ps
     - 219.6 to 231.4 ps

The leaves move by a median of +20 ps from the clock tree stage to the
global route. The most moved are the eight tile pins (+84 to +109 ps,
where sign-off read 220.7 to 230.4 ps on the rebuilt top, so the global
route's estimate of that long branch is far off) and five gated leaves of
the result collector and one of the weight feeder (+48 to +81 ps), all
below one delay cell's net (``clock_delay_net9841``).

On the detailed route the median leaf came 7.2 ps earlier than the clock
tree stage's estimate, and the spread grew at the late end only. Eight
leaves with 68 registers lie beyond 450 ps at SS, every one of them below
the same delay cell's net: the four leaves of
``u_result_collector.g_tile[4].g_word[4]``'s clock gate (+50.7 to +51.2
ps against the clock tree stage), one of ``g_tile[7].g_word[11]`` (+39.4
ps), one of ``u_weight_feeder.g_word[1]`` (+27.3 ps) and two more. With the
tiles' own registers (their pins at 219.6 to 231.4 ps plus the tile's
insertion of 174.8 ps, give or take 13 ps), the array spans about 100 ps
at SS on the flow's parasitics before any ECO pass. The route ECO's passes
and the layer stage were not run on this top.

Clock ECO trial
---------------

``flow/svu_top/clock_eco.tcl`` (commit ``c7b4756``) was tried once on
that detailed route, as a route ECO pass of its own (``ECO_PASS=clock``),
ahead of the other passes and the layer stage rather than after them. Its
measures on the route's SPEF, with new cells' wires counted as ideal:

::

    clock ECO routed: top registers 399.3 to 482.1 ps at SS (leaf means at FF 251.2 to 314.4), tile leaves 394.4 to 406.2 ps at SS
    clock ECO: target 441.2 ps at SS
    clock ECO: 2 delay cells taken out
    clock ECO: 2 late leaves driven harder
    clock ECO round 0: top registers 396.8 to 459.6 ps at SS (leaf means at FF 239.1 to 302.7), tile leaves 394.4 to 406.2 ps at SS
    clock ECO: round 0: delay added on 147 nets
    clock ECO round 1: top registers 380.0 to 447.0 ps at SS (leaf means at FF 240.7 to 296.6), tile leaves 383.7 to 416.2 ps at SS
    clock ECO: round 1: delay added on 110 nets
    clock ECO round 2: top registers 383.7 to 454.2 ps at SS (leaf means at FF 229.1 to 291.1), tile leaves 418.9 to 430.6 ps at SS
    clock ECO: round 2: delay added on 111 nets
    clock ECO balanced: top registers 408.1 to 458.1 ps at SS (leaf means at FF 251.0 to 291.1), tile leaves 430.6 to 439.4 ps at SS
    route ECO: 729 cells added, 7 resized or moved, 0 swapped in place
    route ECO: 1187 nets to reroute (0 rebuilt by the resizer) over 7612 um of half-perimeter, 101 s into the stage

Taking out the delay cells and driving the late leaves harder brought the
latest register from 482.1 to 459.6 ps on the estimate, which is the part
that works. The three balancing rounds then added delay on 368 nets, each
round reading the last round's cells on ideal wires, so the tiles'
branch overshot from about 400 to 430 ps. The reroute of the 1,187
touched nets did not settle: the detailed router still had 38 markers in
its eleventh iteration, 57 minutes into the stage and at 35 GB, and the
trial was stopped there. No routed or extracted figure of the balanced
tree exists, so the array skew after the ECO is not known. The balancing
must touch far fewer nets (delay only at the points that the late leaves
need, in one round measured on extracted wires) before the stage can go
into the flow. Until then the script is kept out of the flow as
``flow/svu_top/clock_eco_trial.tcl``.
