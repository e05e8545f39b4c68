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

   * - R06
     - tile
     - ``574b96e``
     - detailed route, fill, GDS
     - -20.4
     - -28.0
     - -33.8
     - 0
     - 0 (router), see R08
     - 37,522 cells, 63.4%
     - r06_tile_route.rst
   * - R07
     - top
     - ``5bf8309``
     - global route; detailed route stopped at one violation, not written
     - -449.8 (chain ports), -122.6 otherwise
     - -6,817
     - +8.7
     - 0
     -
     - 26,962 cells
     - r07_top_route.rst
   * - R08
     - tile
     - ``574b96e``
     - whole sign-off run, SIGNOFF FAIL
     - -14.8
     - -14.8
     - -33.7 (FF)
     - 0
     - 12,023 markers (patches dropped)
     - 37,522 cells, 63.4%
     - r08_tile_signoff.rst

   * - R09
     - tile
     - ``eb8cdc2`` flow, ``ac88dec``
     - second route; whole sign-off runs, SIGNOFF OPEN (slack)
     - -14.8
     - -14.8
     - -33.7 (FF)
     - 0
     - 0
     - 37,522 cells, 63.4%
     - r09_tile_signoff.rst
   * - R10
     - tile
     - ``2694247``
     - clean rebuild to GDS and views; whole sign-off run, SIGNOFF OPEN (slack)
     - -14.8
     - -14.8
     - -33.7 (FF)
     - 0
     - 0
     - 37,522 cells, 63.4%
     - r10_tile_rebuild.rst
   * - R11
     - top
     - ``2694247``
     - routed, filled, GDS; whole sign-off run, SIGNOFF FAIL
     - -42.7
     - -42.7
     - -6.9 (FF)
     - 0
     - 1 (router)
     - 26,689 cells, strip 37.7%
     - r11_top_signoff.rst
   * - R12
     - top
     - ``399642f``
     - global route (stopped in detailed route)
     - -128.5
     -
     - +8.4 (FF)
     - 0
     -
     - 27,182 cells
     - r12_top_trial.rst
   * - R13
     - tile
     - ``5e6dbf5`` flow, ``1f36a76``
     - rebuild with the new hop budget to GDS and views; whole sign-off run, SIGNOFF PASS
     - +11.9
     - 0
     - +3.0 (FF)
     - 0
     - 0
     - 37,223 cells, 63.0%
     - r13_tile_budget.rst
   * - R14
     - top
     - ``e74c6d9``
     - global route; detailed route stopped in its second pass
     - -159.2
     - -2,187.3
     - -5.6
     - 0
     -
     - 32,638 cells
     - r14_top_build.rst
   * - R15
     - top
     - ``0d6a645``, ``d6a48d1``
     - sign-off: FAIL on IR, slew and clock slew, every other check met
     - +0.7 (sign-off)
     - 0
     - +5.3 at SS (sign-off)
     - 0
     - 0 beyond stock classes
     - 31,154 cells
     - r15_top_corridors.rst
   * - R16
     - top
     - ``07cdd48`` to ``7a0335d``
     - route ECO; timing, electrical, clock and IR checks alone: FAIL
     - -58.6 (sign-off)
     - -1,308
     - -19.4 at FF (sign-off)
     - 0
     - not run
     - 31,097 cells
     - r16_top_grid_slew.rst
   * - R17
     - top
     - ``a6bdb04`` (power), ``3ed2d69`` (flow)
     - whole sign-off with ``--record``: FAIL on IR, clocks, electrical and a stale pending row
     - +3.6 (sign-off, SS)
     - 0
     - +9.6 at SS, +10.0 at FF (sign-off)
     - 0
     - pass (250 of 1,247 windows)
     - 31,110 cells, 10.6% SLVT
     - r17_top_eco_passes.rst
   * - R18
     - tile
     - clean clone of ``573d3b2``, sign-off at ``f893291``
     - whole sign-off and ``--release``: PASS (layout identical to R13)
     - +11.9 (sign-off, SS)
     - 0
     - +3.0 at FF (sign-off)
     - 0
     - pass (36 of 100 windows)
     - 37,223 cells, 63.0%, 27.2% SLVT
     - r18_release.rst
   * - R18
     - top
     - clean clone of ``573d3b2``, sign-off at ``f893291``
     - whole sign-off: OPEN (IR on VSS); ``--release``: FAIL on the same item
     - +6.0 (sign-off, SS)
     - 0
     - +10.3 at SS, +10.0 at FF (sign-off)
     - 0
     - pass (250 of 1,247 windows)
     - 31,252 cells, strip 39.5%, 10.6% SLVT
     - r18_release.rst
   * - R19
     - top
     - R18's routed top and ``9_power_eco`` at ``7e3587d``
     - whole sign-off: PASS (VSS drop 1.922%)
     - +5.9 (sign-off, SS)
     - 0
     - +11.0 at SS, +9.9 at FF (sign-off)
     - 0
     - pass (250 of 1,247 windows)
     - 31,252 cells, strip 39.5%, 10.6% SLVT
     - r19_top_power.rst
   * - R20
     - both
     - clean clone of ``7e3587d``, flows to GDS there; sign-off, own
       checks and hand-off at ``2250dac`` (release 1.0)
     - whole sign-off: PASS at both levels; ``--release``: tile PASS, top PASS
     - tile +11.9, top +5.9 (sign-off, SS)
     - 0
     - tile +3.0 at FF; top +11.0 at SS, +9.9 at FF (sign-off)
     - 0
     - pass (36 of 100 and 250 of 1,247 windows)
     - tile 37,223 cells, 63.0%, 27.2% SLVT; top 31,252 cells, strip
       39.5%, 10.6% SLVT
     - r20_release_build.rst
   * - R21
     - both
     - ``47131ae`` (comparison), ``0d6951a`` and ``83b6929``
     - tile: whole sign-off PASS; top: stopped in the global route's
       repair (see record)
     - tile +24.1 (sign-off, SS); top -853.2 at the start of that repair
     - tile 0
     - tile +10.0 at FF (sign-off)
     - tile 0; top 0 after 47 extra iterations
     - tile pass (36 of 100 windows)
     - tile 37,275 cells, 63.0%
     - r21_rebuild_causes.rst
   * - R22
     - top
     - ``57187fd`` (flow inputs), R21's tile
     - GDS; SIGNOFF PASS with ``--record`` (a first run failed only
       ``record``, against R20's figures)
     - +28.2 (sign-off, SS)
     - 0
     - +10.0 at FF (sign-off)
     - 0 after 11 extra iterations
     - pass (stock classes 183,776)
     - 31,805 cells, strip 39.6%, 6.1% SLVT; array skew 109.0 ps at SS
     - r22_top_route.rst
   * - R23
     - top
     - ``b0fb6ae`` (clock ECO and later stages), R22's stages up to the
       layer stage, R21's tile
     - GDS; SIGNOFF PASS (without ``--record``; ``record`` passed
       against R22's figures)
     - +28.1 (sign-off, SS)
     - 0
     - +10.0 at FF (sign-off)
     - as R22
     - pass (stock classes 183,776)
     - 31,805 cells, strip 39.6%; array skew 74.5 ps at SS, 70.6 ps at FF
     - r23_clock_eco.rst
   * - R24
     - both
     - ``b0fb6ae`` (flows; a clean clone, fast-forwarded before the
       stages that read each change)
     - GDS at both levels; sign-off not yet run
     - top +26.2 (flow, SS)
     - 0
     - top +10.0 (flow, both corners)
     - 0
     -
     - clock ECO predicts 72.7 ps at SS and 65.0 ps at FF
     - r24_release_build.rst
   * - R25
     - top
     - ``c8d79be`` (flows; a fresh clone, the tile built in the same
       session with R21's figures), sign-off at ``928fe22``
     - GDS; SIGNOFF FAIL (routing and LVS, one short; LR-25)
     - +23.5 (sign-off, SS)
     - 0
     - +10.0 at FF (sign-off)
     - 0 after extra iterations (544,657 um)
     - one short on M2
     - clock ECO predicts 111.2 ps at SS (LR-24)
     - r25_fill_start.rst
   * - R26
     - both
     - ``2ff0001`` (route ECO on), ``ab0f57f`` (marker stage on), R25's
       stages up to ``9_route``; sign-off at ``ab0f57f`` (top) and
       ``8bf0d6f`` (tile)
     - GDS; SIGNOFF PASS at both levels (top 30 checks, tile 27)
     - top +24.0, tile +24.1 (sign-off, SS)
     - 0
     - +10.0 at FF at both levels (sign-off)
     - as R25
     - pass (stock classes 182,753)
     - 31,431 cells, strip 39.6%, 7.5% SLVT; array skew 70.9 ps at SS
     - r25_fill_start.rst
   * - R27
     - both
     - ``225f38b``, fresh clone, empty build folder
     - GDS; SIGNOFF PASS at both levels (top 30 checks, tile 27)
     - top +25.9, tile +24.1 (sign-off, SS)
     - 0
     - +10.0 at FF at both levels (sign-off)
     - 0 after extra iterations (546,474 um)
     - pass (stock classes 182,710)
     - 31,353 cells, strip 39.6%, 7.5% SLVT; array skew 67.6 ps at SS
     - r27_clean_rebuild.rst

WNS and hold of R06 and R07 are the flow's own reports at SS (hold at
both corners); R08 is the sign-off command's.
``top_placed.png`` is the top after placement in run R05 and
``top_routed.png`` the routed top of run R11, both drawn by
``scripts/layout_picture.py`` from the DEF, as are ``top_routed_r15.png``,
``top_routed_r17.png``, ``top_routed_r18.png``, ``top_routed_r19.png``,
``top_routed_r22.png``, ``top_routed_r24.png``, ``top_routed_r26.png`` and
``top_routed_r27.png``,
and the tile pictures ``tile_routed*.png``.
