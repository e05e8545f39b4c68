Tile rebuilt with the new hop budget
====================================

The tile's port budget was derived again from figures of the top's tree
(Specification, Timing budgets at the tile ports): the hold budget now
covers a 30 ps window at the eight tile clock pins and 20 ps of derate on
the top's branches, with input and output ``-min`` delays of -20 and
-30 ps in place of -70 and -50 ps. Nothing else changed in the tile. It was
built from synthesis at commit ``5e6dbf5``, every stage at ten threads, and
took about 65 minutes to its views while trials of the top ran beside it.

During the detailed route a dry run of the top's makefile started a
second route of the tile in the same folder, because make runs a line that
names ``$(MAKE)`` even under ``-n``. It was stopped within two minutes,
before it wrote a database, and the first route went on to the end. Its
log lost its first part. ``flow/level.mk`` now only prints the tile's
command in a dry run (commit ``d5d7c35``).

.. list-table::
   :header-rows: 1

   * - Stage
     - R10 setup WNS at SS
     - R10 hold WNS
     - R13 setup WNS at SS
     - R13 hold WNS
   * - clock tree
     - -17.6 ps
     - -35.3 ps
     - -1.9 ps
     - +8.4 ps
   * - global route
     - -23.3 ps
     - -32.2 ps
     - -1.1 ps
     - +8.0 ps
   * - detailed route
     - -20.4 ps
     - -33.8 ps
     - -0.1 ps
     - -0.1 ps

The router ended with 0 violations. ``signoff run signoff/svu_tile.toml
-j 8 --record`` on this layout (commit ``1f36a76``, which also holds the
sign-off configuration's port budgets to the new figures):

::

    PASS  slack        30 of 30 items passed, 156 s
    PASS  clocks       10 of 10 items passed, 736 s
    PASS  drc          3 of 3 items passed, 994 s
            note: the deck ran on 36 of the die's 100 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1029 s
    SIGNOFF PASS svu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - R10
     - R13
   * - setup WNS, func, SS / TT / FF
     - -14.8 / +111.6 / +158.8 ps
     - +11.9 / +111.4 / +163.6 ps
   * - hold WNS, func, SS / TT / FF
     - +10.3 / -15.9 / -33.7 ps
     - +12.5 / +8.4 / +3.0 ps
   * - setup WNS, scan_shift, SS
     - +6,499.2 ps
     - +3,670.2 ps
   * - clock skew, latency at SS, clock slew at TT
     - 27.8 ps, 209.5 ps, 25.2 ps
     - 27.7 ps, 208.3 ps, 24.4 ps
   * - port-register skew
     -
     - 14.7 ps
   * - placed cells, utilization (check_final), SLVT
     - 37,522, 63.4%, 27.0%
     - 37,223, 63.0%, 27.2%
   * - power, IR drop
     - 10.12 mW, 0.26%
     - 10.08 mW, 0.30%

The scan_shift setup figure fell because the scan feedthrough paths now
take their 300 ps output budget against the shift period's 3 ns input
budget at a lower hold floor; both stay far above zero. The worst hold is
now +3.0 ps at FF, so flat timing, which reads a block's hold a few
picoseconds worse than the block alone, is where the tile's margin is
judged next.

The port registers were not moved ahead of the mean arrival. Measured on
this layout with sign-off's parasitics (a probe script, not committed),
the 524 registers behind the inputs sit between -8.8 and +13.4 ps of the
mean at FF (median +2.4 ps) and between -6.1 and +8.4 ps at SS. Each
tile's own check carries that offset, and the tile meets hold with it.

Worst paths of the sign-off run, from its timing reports:

::

    func SS setup     +11.9 ps  weight_data[47] -> u_weight_input/data_q[47]
                      +14.3 ps  weight_data[27] -> u_weight_input/data_q[27]
                      +16.0 ps  chain_south_data[55] -> u_chain/chunk_data[55]
    func FF hold       +3.0 ps  chain_south_data[67] -> u_chain/tail_q[67]
                       +3.5 ps  chain_south_data[58] -> u_chain/tail_q[58]
                       +5.7 ps  chain_south_data[23] -> u_chain/tail_q[23]
    func TT hold       +8.4 ps  u_weight_input/g_lane[5].u_buffer/write_position_q[9] -> .../ring_q[48]
    scan_shift SS    +3670.2 ps  ft_south_scan_in[3] -> ft_north_scan_in[3]

``tile_routed_r13.png`` shows this routed and filled tile, drawn by
``scripts/layout_picture.py`` from its final DEF.
