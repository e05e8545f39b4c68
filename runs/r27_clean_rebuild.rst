Clean rebuild of both levels at one commit
==========================================

Run R27 is a fresh clone of commit ``225f38b`` in a folder of its own,
with an empty build folder, running ``make signoff SIGNOFF_ARGS=--record``
(24 December 2026, 01:15 to 04:42, tile 10 threads, top 14). A link
beside the clone gave the command the locked limits to compare. Nothing
was reused from an earlier build. Its purpose was to show that the
committed flow, with the route ECO change of ``2ff0001`` and the marker
stage of ``ab0f57f``, builds both levels from nothing and signs them off
at one commit, since run R26 had taken R25's stages up to the detailed
route and the tile's views as they were.

``make handoff`` and ``signoff run --release`` were not run, so R27 is
not a release build.

Flows
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Time
   * - ``svu_tile``
     - synthesis to GDS (detailed route 1,330 s), then its LEF and
       Liberty at SS, TT and FF, one corner a session
     - 01:15 to 02:10
   * - ``svu_top``
     - synthesis to GDS (detailed route 2,101 s, ECO passes 532, 346 and
       162 s, layer stage 239 s, clock ECO 204 s, marker stage 82 s)
     - 02:10 to 03:28

**The tile repeats exactly.** Its ``final.odb`` has the same SHA-256
(``0fb5721e...``) as the tile that R25 and R26 used, its ``final.v`` and
its four views (LEF, Liberty at SS, TT and FF) are the same byte for byte,
and its ``final.def`` differs only in the date line. Its
``8_global_route.odb`` and ``9_route.odb`` differ from those of the
tile build of 23 December in 159 and 153 bytes, with logs that are the
same apart from times and memory; every later
database of the tile, the ECO passes' included, is the same byte for byte.
The two flow changes therefore leave the tile as it was.

**The top does not repeat exactly.** Synthesis, floorplan, power grid,
scan swap, global placement and placement (``1_synth.v`` to
``6_place.odb``) are the same byte for byte as R25's. The clock tree
stage, from inputs whose stamp (the hashes of every input and the
settings) equals R25's, wrote a database that differs from R25's in 3
bytes: its last step, ``optimize_mirroring``, mirrored 13,593 instances
against R25's 13,594 (HPWL 429,701.8 against 429,702.8 um), and its
timing lines read setup +9.6 ps and hold +8.7 ps against +9.7 and +8.8.
R25 ran on the same machine, in the same boot; what else ran beside its
clock tree stage (20:38 to 20:41 on 23 December) is not known.

The stage was run again from R27's ``6_place.odb`` in scratch folders,
with ``flow/svu_top/cts.tcl`` and 14 threads as in the flow. Twice on an
idle machine it wrote R27's database byte for byte (SHA-256
``e95a86e8...``). Twice with six busy loops beside it, one run wrote
R25's database byte for byte (``184053b4...``, 13,594 mirrored) and the
other R27's. The stage thus has two outcomes, and load on the machine
can select either. A copy of the script outside the repository that
also saved the database before the stage's last ``detailed_placement``
and before ``optimize_mirroring`` ended, in that session, with 13,593
mirrored; read back in fresh sessions (14 threads, under load), the saved
databases gave 13,594 every time (six runs from the database before
``optimize_mirroring``, four from the one before ``detailed_placement``).
The outcome therefore depends on state in the session that the database
does not hold; where in the tool it arises was not found.

From there the global route took two more extra iterations (546,474 um of wire against 544,657), and every later
stage differs. Release 1.0's build (R20) had repeated R19's top byte for
byte; R27 shows that a rebuild can differ, and that its figures then
move by a few picoseconds (the tables below against R26).

The flow's own counts of the top at SS (hold at both corners):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - placement (ideal clocks)
     - +78.0
     - -95.4
   * - clock tree
     - +9.6
     - +8.7
   * - global route (546,474 um)
     - +7.3
     - +9.5
   * - detailed route
     - +9.5
     - -5.4
   * - ECO passes 1, 2, 3
     - -13.6, +25.3, +25.9
     - -24.2, +0.7, +2.4
   * - layer stage, clock ECO, markers
     - +27.5, +25.0, +25.0
     - +2.4, +10.0, +10.0

The first ECO pass split 8 clock leaves (seven leaves of the result
collector's words for tile 3 and one of a weight feeder word), put 47 repeaters halfway
along slow nets and made 44 drivers stronger; after its reroute the
slow corner read setup -13.6 ps. The second split three more leaves, two
of them by moving one register of a split leaf onto the leaf above with
a buffer of its own (``2ff0001``), so no register sits behind two split
buffers, and ended at setup +25.3 ps. The third pass repaired hold; the
reroute of its 20 nets left +2.4 ps at SS, on the tile-to-collector path
from ``g_column[3].u_south/result_data[25]`` (read in a diagnostic
session with the slow corner alone). The clock ECO kept root R, middle
SL, sides L and leaves SL (three buffers swapped) and predicted 67.6 ps
of array skew at SS and 68.5 at FF; the flow then read hold +10.0 ps.
The marker stage found one wire over another cell's shapes, on
``fill_weight_data[18]``, routed that net again (14 s) and left no
marker; in the tile it found none.

Sign-off
--------

::

    SIGNOFF PASS svu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS svu_top: 30 passed; not applicable: frozen, antenna, faults, record

The top's run took about 45 minutes, DRC the last at 1,540 s. Both runs
compared the lock, the top's ``rebuilt`` check found the pin order just
written equal to the committed ``doc/pin_order_svu_top.csv``, and the
top's ``levels`` check read the tile's PASS from the same build.
``--record`` wrote ``runs/signoff.csv``: the tile's 13 figures are the
committed ones, and the top's differ in cell area (4,648.02 um2), hold
slack (0.00996 ns), power (148.663 mW), setup slack (0.025895 ns) and wire
length (488,454 um).

.. list-table:: Top, sign-off figures (R26 for comparison)
   :header-rows: 1

   * - Item
     - R27
     - R26
   * - setup, func, SS / TT / FF (ps)
     - +25.9 / +169.6 / +234.6
     - +24.0 / +157.9 / +214.9
   * - hold, func, SS / TT / FF (ps)
     - +21.8 / +16.0 / +10.0 (+9.96)
     - +25.1 / +16.1 / +10.0
   * - setup, scan_shift, SS (ps)
     - +5,916.8
     - +5,949.7
   * - worst signal slew, SS (limit 250 ps)
     - 245.0 ps at ``place7420/A``, 0 pins over
     - 233.8 ps
   * - clock slew at TT (limit 60 ps)
     - 46.7 ps, 0 of 6,242 pins over
     - 47.7 ps
   * - port-register skew, core_clk, SS / FF; lite_clk, SS
     - 15.6 / 12.5 ps; 4.9 ps
     - 25.4 / 11.3 ps; 6.0 ps
   * - static IR drop, VDD / VSS
     - 0.959% / 1.922%
     - 0.959% / 1.922%
   * - power at TT, workload
     - 148.7 mW
     - 148.6 mW
   * - DRC markers in the stock classes (not judged)
     - 182,710
     - 182,753

The tile's sign-off figures are R21's: setup +24.1 / +115.2 / +165.9 ps,
hold +14.6 / +11.3 / +10.0 ps, scan_shift setup +3,670.2 ps, signal slew
225.0 ps, clock slew 24.4 ps, IR 0.27% / 0.30%, 10.08 mW.

Own checks
----------

Run by ``make signoff`` after both sign-off runs, on the same build:

* ``make margins``: PASS at both levels (top worst setup +25.9 ps, hold
  +10.0 ps; tile +24.1 and +10.0 ps).
* ``make skew``: PASS. Array 67.6 ps at SS (403.3 to 471.0 ps over 49,012
  registers; the top's own registers 407.1 to 471.0 ps) and 70.9 ps at
  FF (253.8 to 324.7 ps). Tile clock pin window 27.3 ps at SS and 25.2
  at FF, window and derate 54.4 and 44.9 ps (R26: 21.0 and 18.5, 49.1
  and 37.7 ps).
* ``make flat-timing``: all four runs PASS. func at SS setup +27.8 ps,
  hold +15.9 ps; scan_shift at SS +5,885.3 and +27.2 ps; func at FF
  +210.2 and +10.0 ps; scan_shift at FF +6,385.7 and +10.0 ps;
  tile-to-tile hold at least +187.2 ps at SS and +74.7 ps at FF.
* ``make lineup``: PASS, 1,538 nets in 7 chain hops and 4 feedthrough
  columns, 17 tie-offs.
* ``make scan-shift``: PASS, tile 4 chains of 1,340 flops (102 s), top
  35 chains, 49,122 of 49,122 flops (270 s).
* ``make check-outline``: PASS at both levels.
* Final floorplan check: the tile passes (utilization 63.0%, 27.2% SLVT,
  37,275 cells); the top fails on the strip utilization alone (39.6%,
  listed in ``signoff/pending``; 2,338 of 31,353 cells SLVT, 7.5%), so
  ``make signoff`` exited with status 2, as in R20 and R26.

``top_routed_r27.png`` is the routed top, drawn by
``scripts/layout_picture.py`` from its final DEF.

What this run shows and what it does not
----------------------------------------

* The committed flow builds both levels from an empty folder at one
  commit, and both sign off with the margins of the Specification.
* The top's build is not bit-repeatable from the clock tree stage on.
  The sign-off figures of two builds of the same inputs (R26 and R27)
  differ by up to 20 ps of setup at FF and 3.3 ps of hold at SS. The
  worst signal slew came 5.0 ps under its limit here, against 16.2 ps in
  R26.
* The clock tree stage of the top has two outcomes from the same
  inputs, and load on the machine selects one; its cause inside the tool
  was not found. Ending the stage from a saved and re-read database gave
  one outcome in every trial, which suggests a change to the stage, not
  made here: it would rebuild the top from the clock tree on.
