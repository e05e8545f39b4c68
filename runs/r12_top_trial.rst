Top with the frozen RTL, through global route
=============================================

The top was built again from commit ``399642f``: the frozen RTL, the clock
tree stage that hangs the SRAM clock pins only on free leaf nets, and the
SDC that times chain 34 against ``lite_clk``. Its tile views were those of
run R10 (``TILE_FROM_FLOW=0``), because the clock tree script that the
tile shares changed only in the SRAM step, which the tile has no use for.
The run reached global route and was stopped in its detailed route at the
end of the session, so it has no routed database and no sign-off run.

.. list-table::
   :header-rows: 1

   * - Figure at global route (SS setup, FF hold)
     - R11
     - R12
   * - setup WNS, without the chain ports
     - -63.0 ps (``result_tready`` to the result gate)
     - -128.5 ps (``fill_tvalid`` to an activation SRAM's address)
   * - hold WNS
     - -31.5 ps
     - +8.4 ps
   * - cells without taps, SLVT
     - 26,689, 8.8%
     - 27,182, 8.2%
   * - overflow
     - 0
     - 0

Every SRAM clock pin now hangs on a leaf of the free register tree::

    g_activation_memory\[0\].u_sram.u_macro/clk on clknet_leaf_2_core_clk_regs, 41.3 um from its driver

The result port no longer misses. A new miss appears from the fill port's
``fill_tvalid`` to the address registers of both activation SRAMs, which
R11 met. The path runs through a hold cell that hold repair put on the
shared part of the input's net, after its input buffer, and the address
register is clocked 48 ps before the mean arrival::

     1    5.4  184.6 1225.7 v hold16004/Y (HB4xp67_ASAP7_75t_R)
     ...
                     -128.5   slack (VIOLATED)

It is the hold and setup conflict of LR-1 again, at a top input: the hold
cell serves another load of ``fill_tvalid`` and costs this one its setup.
