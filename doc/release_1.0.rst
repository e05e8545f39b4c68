Release 1.0
===========

Release 1.0 is made. Its build is run R20 (runs/r20_release_build.rst),
one build from a clean checkout, and **the release commit is
``2250dac``**, tagged ``v1.0``; this note and the run's record were
committed after it. Both levels are signed off: each level's whole
sign-off run in ``make signoff`` ended in SIGNOFF PASS, and so did each
level's ``signoff run --release``. One listed miss remains, the
utilization of the top's strip, a target that the project checks itself
and that the sign-off command does not judge (Open, below). Every figure
in this note comes from run R20, except two in the Open table that name
their source.

What 1.0 is
-----------

Release 1.0 of ``aradus-svu`` is the cross-lane sparse INT8 vector unit
as a hard block in the ASAP7 kit at a 1.0 GHz core clock: eight copies of
the six-lane tile ``svu_tile`` and the top level ``svu_top`` with six
256x128 weight SRAMs, two 256x64 activation SRAMs, the fill and result
AXI4-Stream ports and the AXI4-Lite registers, on a die of 424.008 x
288.522 um. The RTL is that of commit ``0fd403f`` (frozen at ``c60cf16``,
with the register slices of Design review LR-11 after it).

The build
---------

Run R20 cloned commit ``7e3587d`` into a folder of its own with an empty
build folder and ran ``make signoff SIGNOFF_ARGS=--record``. Such a
build takes six to seven and a half hours (R18: 446 minutes), longer
than one working session can carry to a landed result, so it ran over
two: the flows of both levels ran to GDS at ``7e3587d`` (241 minutes),
then the clone was fast-forwarded to ``2250dac`` and ``make signoff``
went on from its saved stages. The commits in between change one
post-route stage's script (``flow/svu_top/power_eco.tcl``, whose
rewritten loops wrote a byte-identical database), one reason in the
pending list, and documents and run records; ``make`` ran that stage
again and nothing after it. The sign-off runs, the project's own checks
and ``make handoff RUN=R20`` all ran at ``2250dac``. The commits after
``2250dac`` change only ``README.md``, ``doc/`` and ``runs/``.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run of ``make signoff``
     - ``signoff run --release``
   * - ``svu_tile``
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 28 checks passed
   * - ``svu_top``
     - SIGNOFF PASS, 30 checks passed
     - SIGNOFF PASS, 31 checks passed

Not applicable in the whole runs: ``frozen`` (the configuration freezes
nothing), ``antenna`` (the kit has no antenna rules), ``faults`` (none
listed), ``record`` (figures written, not compared) at both levels, and
at the tile ``macros``, ``rebuilt`` and ``levels`` (it holds no macro).

Signed off and met
------------------

* Timing, by the command, in both modes at SS, TT and FF. Tile: func
  setup +11.9 ps at SS, hold +3.0 ps at FF; scan_shift setup +3,670.2 ps
  at SS. Top: func setup +5.9 ps at SS (from ``core_rst_n``), +113.2 at
  TT, +159.4 at FF; hold +11.0 ps at SS, +15.7 at TT, +9.9 at FF;
  scan_shift setup +5,945.2 ps at SS.
* Electrical and clocks: signal slew worst 225.8 ps (tile) and 223.8 ps
  (top) against 250 ps; clock slew at TT 24.4 ps (tile) and 46.5 ps
  (top, 0 of 6,239 pins over) against 60 ps; port-register skew 14.7 ps
  (tile) and 18.0 ps at SS, 30.9 ps at FF (top core), 11.2 ps (lite)
  against 50 ps.
* Static IR drop: tile 0.30% (2.1 mV) against 1%; top VDD 1.067%
  (7.5 mV) and VSS 1.922% (13.5 mV) against 2%, with each tile at its own
  run's power. Power at TT in the workload: tile 10.08 mW, top 148.6 mW
  (an estimate, since the SRAMs count at their stated 5 and 3 mW).
* DRC on the command's sample (36 of 100 tile windows, 250 of 1,247 top
  windows) with no marker outside the stock classes, LVS clean, routing
  with no violation, equivalence of the final netlists, the gate-level
  runs (22 of 22 at each level), bench, coverage (100% of lines and
  branches), mutants (tile 29 of 30, top 28 of 30; 20 of 20 control
  mutants at each), the top's ``levels`` check on the tile's PASS, and the
  frozen outline (tile 8,797.9 um2, top 122,335.6 um2).
* The project's own checks: flat timing of the whole array in both modes
  at SS and FF (func at SS setup +31.2 ps and hold +2.6 ps, at FF +143.4
  and +7.5 ps; scan_shift at SS +5,941.5 and +22.5 ps, at FF +6,430.1
  and +8.6 ps; tile-to-tile hold at least +180.0 ps at SS and +83.4 ps
  at FF; the crossings between ``core_clk`` and ``lite_clk`` hold by at
  least +93.5 ps at SS and +10.9 ps at FF); array skew over 49,009
  registers of 97.9 ps at SS and 51.3 ps at FF against 100 ps, with the
  tile clock pins' window at 15.9 and 15.3 ps against 30 ps and the
  window with its derate at 38.3 and 32.5 ps against 58 ps; the scan
  shift simulation (tile 4 chains of 1,340 flops, top 35 chains and
  49,119 of 49,119 scan flops); the pin line-up (1,538 nets, 17
  tie-offs); the final floorplan checks (tile utilization 63.0%, SLVT
  27.2% in the tile and 10.6% at the top); the outline check at both
  levels; and the four-state reset run (no unknown control output, 1,242
  samples).

Open
----

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Utilization of the top's strip (listed in ``signoff/pending``)
     - 39.5% against 52%
     - The SRAMs stand upright, as a FinFET process requires; a strip as
       tall as the 84 um SRAMs is at most 40.0% used (Specification,
       Utilization).
   * - Margins that a small change can use up
     - VSS drop 1.922% against 2% (0.08 points); array skew 97.9 ps at
       SS against 100 ps (2.1 ps)
     - The VSS mesh starts 50 um from the strip's edges, mended by added
       lines (Design review, LR-20); the array's latest registers sit in
       the top's tree.
   * - The tile's port registers relative to the mean clock arrival
     - within -8.8 and +13.4 ps of it at FF in run R13
       (runs/r13_tile_budget.rst), not measured again on R20; not moved
       ahead of it
     - The hop's hold budget covers it (Specification, Timing budgets,
       Hold).
   * - Benchmark on other seeds
     - one seed in 50 of the model's random matrix needs 387 cycles
       against 380 (performance model, not R20)
     - The decoder as built (Design review, RV-7); the fixed-seed
       benchmark takes 364 cycles.
   * - DRC beyond the sample
     - 36 of 100 tile windows and 250 of 1,247 top windows checked;
       183,967 top markers in stock classes, 81,056 of them V7.M8.AUX.2
     - The command samples windows and does not judge the stock classes.
   * - SRAM views
     - typical corner only, derated 10% at SS and FF
     - Timing through an SRAM and power with the SRAMs are estimates
       (Integration, Estimates); the GDS holds the SRAMs as empty cells.

Hand-off views
--------------

``make handoff RUN=R20`` wrote these files into ``build/handoff`` in
454 s and read them back with ``scripts/check_views.py`` (outline, LEF
pins against the GDS, cells with layout, Liberty ports and clocks at both
corners, all ``ok``). ``MANIFEST.csv`` lists each with its level, run
R20, commit ``2250dac`` and SHA-256. None of them is committed; the pin
order equals the committed ``doc/pin_order_svu_top.csv``.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
   * - ``svu_tile.gds``
     - 60,312,252
   * - ``svu_tile.lef``
     - 164,956
   * - ``svu_tile_slow.lib``, ``svu_tile_fast.lib``
     - 803,703 and 801,163
   * - ``svu_tile.v``
     - 8,313,365
   * - ``svu_tile_slow.spef``, ``svu_tile_fast.spef``
     - 61,706,850 each
   * - ``svu_tile_func.sdc``, ``svu_tile_scan_shift.sdc``
     - 463,257 and 459,391
   * - ``svu_top.gds`` (tile merged, SRAMs as empty cells)
     - 171,298,550
   * - ``svu_top.lef`` (block abstract of the unit)
     - 112,482
   * - ``svu_top_slow.lib``, ``svu_top_fast.lib``
     - 562,630 and 561,137
   * - ``svu_top.v``
     - 4,506,815
   * - ``svu_top_slow.spef``, ``svu_top_fast.spef``
     - 68,570,763 each
   * - ``svu_top_func.sdc``, ``svu_top_scan_shift.sdc``
     - 334,413 and 309,426
   * - ``pin_order_svu_top.csv``
     - 22,585

Rebuilding
----------

From a clean checkout of ``2250dac``: ``make signoff
SIGNOFF_ARGS=--record``, then ``make handoff RUN=<name>``, then
``signoff run signoff/svu_tile.toml --release --out
build/signoff/svu_tile.release`` and the same for ``svu_top``. ``make
signoff`` took 356 minutes in R20 (the flows 241, the sign-off runs and
own checks 115) and 446 in R18, on 15 cores, and it exits with status 2
because the top's final floorplan check fails on the listed utilization;
every other check in its list still runs.
