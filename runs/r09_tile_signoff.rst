Second and third sign-off runs of the tile
==========================================

The tile was routed again from its global-route database with the route
stage of commit ``eb8cdc2``, which writes the database before extraction,
and filled with fillers only (14 threads, where the configuration pins 8,
to finish within the session; five passes to no violation in 48 minutes).
``signoff run signoff/svu_tile.toml -j 14 --record`` then ran on it.

Every check that run R08 failed on the layout now passes: routing (no
router marker), drc (no marker beyond the stock blocks' classes), lvs
(the GDS holds every wire; the six M2 stubs of R08 are gone with the new
route) and gatesim (22 runs from every initial state, after the bench's
fix). The run's verdict was still SIGNOFF FAIL, because signoff/pending
held rows for those checks, and a row under which nothing fails is itself
a failure. The rows were removed, ``runs/signoff.csv`` took the figures,
and a third whole run on the same layout (``signoff run
signoff/svu_tile.toml -j 14``, commit ``0478ad7``, 967 s) ended SIGNOFF
OPEN: 26 checks passed, record included, and only slack failed, as listed
in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - R08
     - R09
   * - setup slack, func, SS / FF
     - -14.8 / +158.8 ps
     - -14.8 / +158.8 ps
   * - hold slack, func, TT / FF
     - -15.9 / -33.7 ps
     - -15.9 / -33.7 ps
   * - router markers
     - 11,577
     - 0
   * - DRC markers beyond the stock classes
     - 12,023
     - 0
   * - wires missing from the GDS
     - 6
     - 0
   * - gate-level runs passed
     - 0 of 22
     - 22 of 22
   * - clock skew, latency (SS)
     - 27.8, 209.5 ps
     - 27.8, 209.5 ps
   * - power, static IR drop
     - 10.12 mW, 0.26%
     - 10.12 mW, 0.26% (1.8 mV)

The slack is unchanged, since both routes start from the same global-route
database, and stays open (Design review, LR-1).
