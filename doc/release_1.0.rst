Release 1.0: candidate build R18
================================

Release 1.0 is not made yet. Its build, run R18, left the top's static
drop on VSS open (below), a miss that the requirements do not let stand
before three well-founded attempts have missed it; R18's bundled mesh
was the first attempt. No ``v1.0`` tag is set. This note records the candidate build so
that the next build can be compared with it.

Run R19 (runs/r19_top_power.rst) then added VSS lines at the die's lower
and left edges and beside each VSS bundle to R18's routed top by a stage
after routing (``9_power_eco``, commit ``7e3587d``), and the top's whole
sign-off passed (VSS drop 1.922%). R19 reused R18's earlier stages, so it
is not the release build. A clean-checkout build of ``7e3587d`` with
``make signoff SIGNOFF_ARGS=--record`` was started as the next candidate;
it takes about 450 minutes, longer than one working session can carry to
a landed result, and it had not ended when this note was written (its
tile identical to R18's and its top to R19's, netlist and DEF, with no
sign-off run ended). The figures below are R18's.

What 1.0 is
-----------

Release 1.0 of ``aradus-svu`` is the cross-lane sparse INT8 vector unit
as a hard block in the ASAP7 kit at a 1.0 GHz core clock: eight copies of
the six-lane tile ``svu_tile`` and the top level ``svu_top`` with six
256x128 weight SRAMs, two 256x64 activation SRAMs, the fill and result
AXI4-Stream ports and the AXI4-Lite registers, on a die of 424.008 x
288.522 um. The RTL is that of commit ``0fd403f`` (frozen at ``c60cf16``,
with the register slices of Design review LR-11 after it).

The candidate build is run R18 (runs/r18_release.rst): a clean clone of
commit ``573d3b2``, built with ``make signoff SIGNOFF_ARGS=--record``,
whose sign-off runs read commit ``f893291``, the same flow with the
pending list and documents brought up to date. The hand-off views come
from ``make handoff RUN=R18`` on the same build. Figures in this note
come from that run only.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Whole run of ``make signoff``
     - ``signoff run --release``
   * - ``svu_tile``
     - SIGNOFF PASS, 27 checks passed
     - SIGNOFF PASS, 27 checks passed
   * - ``svu_top``
     - SIGNOFF OPEN, 29 checks passed, ``ir`` open
     - SIGNOFF FAIL, 30 checks passed, ``ir`` failed

The tile is signed off. The top is not: its static drop on VSS misses
the limit, and with the release bars an open item fails.

Signed off and met
------------------

* Tile: every check of the sign-off command, among them setup and hold in
  both modes at SS, TT and FF (func setup +11.9 ps at SS, hold +3.0 ps at
  FF), IR drop 0.30%, DRC on 36 of 100 windows with no marker outside
  the stock classes, and LVS.
* Top, by the command: timing in both modes at SS, TT and FF (func setup
  +6.0 ps at SS from ``core_rst_n``, hold +10.0 ps at FF), signal slew
  (worst 223.9 ps against 250 ps), clock slew (46.5 ps at TT against
  60 ps), port-register skew (30.7 ps at FF against 50 ps), the
  gate-level runs (22 of 22), equivalence, crossings, power (148.6 mW at
  TT with each tile at its own run's power), DRC on 250 of 1,247 windows
  with no marker outside the stock classes, LVS, routing and levels.
* Own checks: the scan shift simulation at both levels (tile 4 chains of
  1,340 flops, top 35 chains and 49,119 of 49,119 flops), the final
  floorplan checks (SLVT 27.2% in the tile and 10.6% at the top, tile
  utilization 63.0%), the pin line-up (1,538 nets, 17 tie-offs) and flat timing of the
  whole array in both modes at SS and FF (func: setup +33.5 ps and hold
  +2.0 ps at SS, +143.5 and +7.5 ps at FF), array skew (98.4 ps at SS and
  51.0 ps at FF against 100 ps, tile clock pin window 15.9 ps) and the
  outline check.

Open
----

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - Static IR drop of the top (``svu_top:ir``)
     - VSS 3.094% (21.7 mV) against 2%, at activation SRAM 0,
       (13.5, 24.2) um; VDD 1.068%
     - The first VSS bump stands at (50, 50) um, so the strip's lower-left
       corner reaches VSS through M7 straps and 36 um of M8, while VDD
       has a bump 12 um away (Design review, LR-20).
   * - Utilization of the top's strip
     - 39.5% against 52%
     - The SRAMs stand upright, as a FinFET process requires; a strip as
       tall as the 84 um SRAMs is at most 40.0% used (Specification,
       Utilization).

Hand-off views
--------------

``make handoff RUN=R18 HANDOFF=build/handoff_r18`` wrote these files in
538 s and read them back with ``scripts/check_views.py`` (outline, LEF
pins against the GDS, cells with layout, Liberty ports and clocks at both
corners, all ``ok``). None of them is committed; the pin order equals the
committed ``doc/pin_order_svu_top.csv``.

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
   * - ``svu_top.gds``
     - 171,196,636
   * - ``svu_top.lef``
     - 112,482
   * - ``svu_top_slow.lib``, ``svu_top_fast.lib``
     - 562,630 and 561,139
   * - ``svu_top.v``
     - 4,506,815
   * - ``svu_top_slow.spef``, ``svu_top_fast.spef``
     - 68,588,813 each
   * - ``svu_top_func.sdc``, ``svu_top_scan_shift.sdc``
     - 334,413 and 309,426
   * - ``pin_order_svu_top.csv``
     - 22,585

``MANIFEST.csv`` in the same folder lists each file with its level, run,
commit and SHA-256.

Rebuilding
----------

From a clean checkout: ``make signoff SIGNOFF_ARGS=--record`` (446 minutes
on 15 cores: the tile's flow 87 minutes, the top's 200,
the tile's sign-off 20, the top's about 80, then the own checks), then
``make handoff RUN=R18``. In R18's build ``make signoff`` ran the final
floorplan checks and the line-up in one ``make`` call, which stopped at
the failing utilization check, so ``make lineup`` was run by hand;
commit ``04e4ebb`` runs them as separate calls.
