First testbench runs
====================

The first runs of the top-level bench on the six-lane RTL (commit
``c6597c2``) decided two changes.

In nine of the eleven runs the first product after a reset came back exact
and the second never sent a result beat (``workload`` started its second
product at cycle 1223 and timed out with ``STATUS`` at 0x3, busy and core
ready). The same bench had passed on the eight-lane RTL. The result
collector stepped through the beats with a four-bit index that relied on
wrapping from 15 to 0 at the end of a product, so with 12 beats the index
stood at 12 after the first product and no later beat was ever loaded. The
index now restarts after beat ``2*LANES - 1``.

The ``lite_reset`` run failed because ``fill_tready`` rose one core edge
earlier after a lite reset than the Interface document then said. The RTL
drops and raises the ready at the first core edge after the ``lite_clk``
edge that samples the reset and its release, in step with the registers
that the fill unit latches, which is a correct contract. The document now
states that timing, and the bench checks it.

.. list-table::
   :header-rows: 1

   * - Commit
     - Runs passed
     - ``matvec_cycles``
   * - ``c6597c2``
     - 2 of 11
     - none (the workload hung)
   * - ``cd7a4b9``
     - 11 of 11
     - 363

The sign-off command's bench check then passed at both levels
(``signoff run signoff/svu_top.toml --only lock,design,bench``, 82 s, and
the same through the tile's configuration, 113 s).
