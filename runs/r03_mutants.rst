Mutant draws
============

The sign-off command drew mutants of the RTL at the top level
(``signoff run signoff/svu_top.toml --only mutants``), 30 over all modules
and 20 in control logic, each run against all eleven bench runs.

.. list-table::
   :header-rows: 1

   * - Commit
     - Result
     - Survivors
     - Time
   * - ``d9f3ec1``
     - PASS
     - 3: the reset stretch counter, tile 7's credit-full flag in the
       weight feeder, S3's chain output
     - 700 s
   * - ``d8b02c2``
     - PASS: 29 of 30 (96.7%) and 20 of 20 in control logic (100%)
     - 1: tile 7's credit-full flag
     - 519 s

Fifteen mutants of the first draw were set aside by the command's rule
(idle SRAM pins, unused reads, word order or scan mode) and redrawn.

Two survivors got better tests between the draws. The release-to-ready
delay is now stated exactly and checked after every release, and the
``density`` run adds a product with empty south-row lanes that backs the
chain up from N3 into S3. The remaining survivor changes nothing at the
ports, for the reason given in the Verification document (Mutants).
