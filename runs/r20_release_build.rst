Release build of both levels from a clean checkout
==================================================

Run R20 is the build of release 1.0. It is a fresh clone of commit
``7e3587d`` in a folder of its own, with an empty build folder, running
``make signoff SIGNOFF_ARGS=--record``, then ``make handoff RUN=R20`` and
``signoff run --release`` at both levels. A link beside the clone gave
the command the locked limits to compare. It is the first clean-checkout
build in which both levels' whole sign-off runs end in SIGNOFF PASS.

A clean-checkout ``make signoff`` takes six to seven and a half hours
(R18: 446 minutes), longer than a working session can carry to a landed
result, so R20 ran over two sessions; ``make`` resumed it from its saved
stages, whose stamps hold the hashes of their inputs.

Commits
-------

The flows ran to GDS at ``7e3587d`` (21 December 2026, 21:56 to 01:57,
241 minutes), and ``make signoff`` was stopped by hand as the tile's
sign-off run began. On 22 December the clone was fast-forwarded to
``2250dac`` and ``make signoff SIGNOFF_ARGS=--record`` started again at
02:34. The commits in between change ``flow/svu_top/power_eco.tcl`` (the
loops of commit ``327b3d6``), ``signoff/pending`` (one run name added to
the utilization row's reason), ``README.md``, ``doc/`` and ``runs/``;
nothing under ``rtl/``, ``constraints/``, ``designs/`` or in
``signoff/*.toml`` changed. ``make`` therefore ran ``9_power_eco`` again
(7 s, the same line counts: 13 M8 and 19 M9 lines, 513 V7 and 1,242 V8
arrays), which wrote a byte-identical database, so ``final`` and every
later view stood. **The release commit is ``2250dac``**: every sign-off
run, own check and hand-off view of R20 was made at it, and the
manifest names it.

Flows
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Time
   * - ``svu_tile``, 10 threads
     - synthesis to GDS, then its LEF and Liberty at SS, TT and FF
     - 64 minutes to GDS (detailed route 2,553 s), views 198 s
   * - ``svu_top``, 14 threads
     - synthesis to GDS; detailed route 5,255 s, ECO passes 1,208, 570
       and 214 s, layer stage 477 s, ``9_power_eco`` 23 s, ``final`` 44 s
     - 172 minutes, 23:05 to 01:57

Compared with the earlier builds, the tile's ``final.v`` is
byte-identical to R18's and its ``final.def`` equal apart from the date
line; the top's ``final.odb`` has the same SHA-256 as R19's, its
``final.v`` and ``final.def`` (apart from the date line) equal R19's, and
its timing reports of ``9_route`` and the three ECO passes equal R18's
byte for byte. The hand-off GDS files differ from R19's hand-off in
their SHA-256; read record by record (a few lines of Python run by hand,
not committed), the two top GDS files differ in 210 records and the two
tile GDS files in 170, all of them the date records that open the
library and each cell, and in no other record.

Sign-off
--------

``make signoff`` ran both levels' whole sign-off runs at 14 threads with
``--record``::

    SIGNOFF PASS svu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS svu_top: 30 passed; not applicable: frozen, antenna, faults, record

The tile's run took 12 minutes (02:34 to 02:46) and the top's 47 (DRC
the last at 2,851 s). Both compared the lock (``PASS lock``, 2 of 2
items), and the top's ``rebuilt`` check found the pin order just written
equal to the committed ``doc/pin_order_svu_top.csv``. ``--record`` wrote
13 figures per level to ``runs/signoff.csv``, which came out
byte-identical to the committed file (R18's tile figures and R19's
top's). Every item's text in both reports equals that of the earlier
runs (R18's tile and R19's top) apart from the folder named in two
items.

.. list-table:: Figures of the whole runs
   :header-rows: 1

   * - Figure
     - ``svu_tile``
     - ``svu_top``
   * - func setup WNS at SS / TT / FF
     - +11.9 / +111.4 / +163.6 ps
     - +5.9 / +113.2 / +159.4 ps
   * - func hold WNS at SS / TT / FF
     - +12.5 / +8.4 / +3.0 ps
     - +11.0 / +15.7 / +9.9 ps
   * - scan_shift setup WNS at SS (hold as in func)
     - +3,670.2 ps
     - +5,945.2 ps
   * - signal slew, worst (limit 250 ps)
     - 225.8 ps at SS, 0 pins over
     - 223.8 ps at SS, 0 pins over
   * - clock slew at TT (limit 60 ps)
     - 24.4 ps, 0 of 5,360 pins over
     - 46.5 ps, 0 of 6,239 pins over
   * - port-register skew (limit 50 ps)
     - 14.7 ps at FF
     - core 18.0 ps at SS, 30.9 ps at FF; lite 11.2 ps at SS
   * - static drop VDD / VSS (limit 1% tile, 2% top)
     - 0.268% / 0.302% (2.12 mV)
     - 1.067% (7.47 mV) / 1.922% (13.5 mV)
   * - power at TT in the workload
     - 10.08 mW
     - 148.6 mW, each tile at its run's power
   * - DRC
     - pass, 11,853 stock-class markers
     - pass, 183,967 stock-class markers
   * - LVS, routing
     - clean, 0 router violations
     - clean, 0 router violations
   * - gate-level bench, bench, coverage
     - 22 of 22, 14 of 14, 100% lines and branches
     - 22 of 22, 15 of 15, 100% lines and branches
   * - mutants (all, control)
     - 29 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - cells placed, die area
     - 37,223, 8,797.9 um2 (at most 8,800)
     - 31,252, 122,335.6 um2 (at most 122,340)

The worst VSS point is still activation SRAM 0 at (13.544, 24.24) um.
The worst paths::

    svu_top  setup/func/SS  +5.879 ps  core_rst_n to u_sequencer.control_start[0]$_DFF_P_/D
    svu_top  hold/func/SS  +10.959 ps  g_column[2].u_south/ft_south_result_data[4] to u_result_collector.g_tile[5].g_word[10].stored[4]$_DFF_P_/D
    svu_top  hold/func/FF   +9.892 ps  g_weight_memory[5].u_port.address[6]$_DFFE_PP_/QN to g_weight_memory[4].u_sram.u_macro/addr_in[6]
    svu_tile setup/func/SS  +11.853 ps  weight_data[47] to u_weight_input/data_q[47]$_DFF_P_/D
    svu_tile hold/func/FF    +2.961 ps  chain_south_data[67] to u_chain/tail_q[67]$_DFF_P_/D

The command checks DRC on a sample of windows; it judges no stock class
of markers.

Release bars
------------

``signoff run signoff/svu_tile.toml --release -j 4 --out
build/signoff/svu_tile.release`` ran beside the top's whole run, at a
lower priority, in 1,692 s::

    SIGNOFF PASS svu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

with its ``record`` check comparing its 15 figures with
``runs/signoff.csv`` (15 of 15 passed).

``signoff run signoff/svu_top.toml --release -j 8 --out
build/signoff/svu_top.release`` started as the top's whole run ended and
ran beside the own checks and the hand-off, at a lower priority, in
3,361 s::

    SIGNOFF PASS svu_top: 31 passed; not applicable: frozen, antenna, faults

Its ``levels`` check read the tile's whole run in
``build/signoff/svu_tile``, its ``rebuilt`` check found the pin order
equal to the committed one, and its ``record`` check compared its 15
figures with ``runs/signoff.csv`` (15 of 15 passed). The listed strip
utilization is the project's own target, not one of the command's, so
it does not stand in the way of either pass.

Own checks
----------

``make signoff`` ran its own checks after the top's sign-off, from 03:34
to 04:29:

* Final floorplan checks: the tile passed (settings, layers, utilization
  63.0%, SLVT 27.2%, pins, macros and 5,360 scan flops on chains); the
  top **failed** on the listed strip utilization, 39.5% (5,036 um2 of
  cells and 9,831 um2 of macros over 421.8 x 89.2 um) against 52%, with
  SLVT at 10.6% (3,301 of 31,252 cells).
* Line-up, in its own ``make`` call after the failing check: PASS, 1,538
  nets in 7 chain hops and 4 feedthrough columns, 0 pin pairs on
  different layers, 17 tie-offs (28 s).
* Scan shift: tile 4 chains of 1,340 flops, 5,360 of 5,360 scan flops,
  PASS in 149 s; top 35 chains, 49,119 of 49,119 scan flops, PASS in
  521 s.
* Flat timing (``make flat-timing``), all four runs passed::

      slow_func        setup WNS +31.2 ps     hold WNS +2.6 ps   PASS
      slow_scan_shift  setup WNS +5941.5 ps   hold WNS +22.5 ps  PASS
      fast_func        setup WNS +143.4 ps    hold WNS +7.5 ps   PASS
      fast_scan_shift  setup WNS +6430.1 ps   hold WNS +8.6 ps   PASS

  Tile-to-tile hold was at least +180.0 ps at SS and +83.4 ps at FF;
  the least hold at SS, +2.6 ps, is from a south tile's result
  feedthrough register to the result collector; the crossings held by at
  least +93.5 ps (core to lite) and +103.8 ps (lite to core) at SS and
  +15.5 and +10.9 ps at FF.
* Array skew (``make skew``), PASS at both corners::

      SS  array 49009 registers  min 367.2  max 465.2  mean 396.1  skew 97.9 ps
          top    6129 registers  min 400.8  max 465.2  skew 64.3 ps
          tile clock pins  min 207.8  max 223.7  window 15.9 ps  window + 0.1 x max 38.3 ps
      FF  array 49009 registers  min 248.7  max 300.0  mean 277.4  skew 51.3 ps
          top    6129 registers  min 248.7  max 294.0  skew 45.3 ps
          tile clock pins  min 156.8  max 172.1  window 15.3 ps  window + 0.1 x max 32.5 ps

* Outline check: both final databases match ``doc/outline_svu_tile.rst``
  and ``doc/outline_svu_top.rst``.

The flat and skew figures equal R19's. ``make signoff`` ran 115 minutes
in this session (the tile's sign-off 12, the top's 47, the own checks
55), 356 minutes in all with the flows, and exited with status 2 on the
top's floorplan check alone.

``make reset-x`` in the same clone, run by hand beside the tile's
sign-off, passed: 1,242 samples, 0 outputs unknown (7.6 s).

Hand-off
--------

``make handoff RUN=R20``, beside the scan shift simulation, took 454 s
and ended with every view read back ``ok`` by ``scripts/check_views.py``:
the tile's LEF and GDS agree on the 96.12 x 91.53 um outline and 976
pins (1,008 rectangles on M4 to M6), the top's on the 424.008 x
288.522 um outline and 694 pins (774 rectangles on M5 and M9); the GDS
holds 168 cells with layout (tile) and 208 (top, with ``svu_tile`` and
the SRAMs' abstracts); each Liberty has every port and its clocks at its
corner (974 ports for the tile, 692 for the top). The pin order equals
``doc/pin_order_svu_top.csv``. ``MANIFEST.csv`` names commit ``2250dac``
and run R20 for each file:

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
     - 171,298,550
   * - ``svu_top.lef``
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

Against R19's hand-off (``build/handoff_r19``), every file has the same
SHA-256 except the GDS files (date records, above) and the SPEF files,
which differ in their ``*DATE`` line alone (the top's are one byte
longer for the weekday's name).

CI
--

CI (``.ci/run``) passed on a clean clone of commit ``c07d928``, this
record's first commit, with an empty home folder: 11 of 11 steps in
904 s. ``git diff --stat 2250dac c07d928`` names only ``README.md``,
``doc/release_1.0.rst``, ``doc/verification.rst``, ``runs/index.rst`` and
``runs/r20_release_build.rst``.
