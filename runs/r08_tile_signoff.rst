First whole sign-off run of the tile
====================================

``signoff run signoff/svu_tile.toml -j 6`` ran on the routed tile of run
R06 (commit ``574b96e``, 1,328 s). The verdict was SIGNOFF FAIL: 21 checks
passed, and gatesim, routing, drc, lvs, slack and record failed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, func, SS / TT / FF
     - -14.8 / +111.6 / +158.8 ps
   * - hold slack, func, SS / TT / FF
     - +10.3 / -15.9 / -33.7 ps
   * - setup slack, scan_shift, SS
     - +3,643.7 ps
   * - clock latency, skew, port skew (SS)
     - 209.5 ps, 27.8 ps, 13.9 ps
   * - clock slew
     - 25.2 ps
   * - power (workload), leakage
     - 10.12 mW, 0.15 mW
   * - static IR drop
     - 0.26% (1.8 mV)
   * - placed cells, utilization
     - 37,522, 63.4%
   * - coverage, mutants
     - 100% lines and branches, 96.7% (100% in control logic)

Causes and fixes
----------------

``routing`` found 7,316 M2 and 517 M3 minimum-area markers and 3,252
corner-spacing markers, where the router had ended with none, and
``drc`` found 11,086 V1 enclosure markers and 928 corner-to-corner
spacing markers on M2 and M3. The route stage had run extraction before
it wrote the database, and extraction drops the router's patches. The
stage now writes first (commit ``eb8cdc2``). Decaps also went in after
routing and now stay out of the fill.

``gatesim`` failed every run from every initial state but zeros at core
cycle 0: "a ready or valid output is high during the lite reset". The
bench's AXI4-Lite monitor meant to start that check at the third lite
cycle, but ``&&`` bound only ``axil_awready`` to that condition. The
parentheses are fixed; the RTL is unchanged.

``lvs`` and ``drc`` both report six M2 end stubs of 3 nm that are in the
database and not in the GDS. The KLayout DEF reader joins them away with
a warning ("Joining path ... because of short-edged begin or end
segments"), and its joined-paths option left the same six out. The
second route (run R09) has no such stub.

``slack`` fails on hold at TT and FF at the chain inputs and the scan
feedthrough (481 endpoints at FF, -33.7 ps worst) and on setup at SS at one
weight input (-14.8 ps), the misses that run R06 describes. ``record``
failed because ``runs/signoff.csv`` has no row yet; it is written by a run
with ``--record``.
