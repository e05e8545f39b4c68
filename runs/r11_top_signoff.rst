First routed top and its sign-off run
=====================================

The top was built from commit ``2694247`` (the sequencer's parameter loads
off the raw reset, Design review LR-2) against the views of run R10's
routed tile, at 14 threads, in 2 h 8 min from synthesis to GDS.
``signoff run signoff/svu_top.toml -j 14`` then ran on it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS
     - Hold WNS at FF
     - Cells (no taps)
     - SLVT
   * - placement (ideal clocks)
     - 9 min with global placement
     - -320.8 ps
     - -95.6 ps
     - 20,496
     - 6.4%
   * - clock tree
     - 11 min
     - -414.2 ps
     - +10.0 ps
     - 25,727
     - 9.1%
   * - global route (no overflow)
     - 22 min
     - -432.0 ps
     - -31.5 ps
     - 26,689
     - 8.8%
   * - detailed route (18 passes)
     - 77 min
     - -397.4 ps
     - -5.0 ps
     - 26,689
     - 8.8%

The flow's setup figures include the chain ports, which its SDC times at
1 GHz and the ``func`` mode makes false. Apart from them, the route ended
at -36.4 ps from ``result_tready`` to the enable of the result register's
clock gate. ``core_rst_n``, which missed by 122.6 ps in run R07, no longer
appears among the misses. ``lite_clk`` took 29 root buffers (498.5 ps
against 508.2 ps for ``core_clk``). The router's passes went 7,181, 529,
345, 4 and then 1 violation for 14 passes: the same M4 spacing marker as
in R07, between a read-data wire of activation SRAM 1 and the pins of
activation SRAM 0. A route ECO stage that reroutes the marked net was
tried and stopped, because its router began a first pass over the whole
top (191 violations after 30% of the die in 6 minutes).

Sign-off verdict
----------------

SIGNOFF FAIL. These checks failed::

    fail equiv macros: 4 of 5152 macro inputs differ from the synthesised netlist: g_weight_memory[4].u_sram.u_macro/clk, ...
    fail gatesim final/test=workload: ... no result packet within 5000 cycles
    error power run: the workload test=workload fails on the final netlist
    fail slack setup/func/SS: -0.042662 ns, result_tready to u_result_collector.u_output_gate.u_icg/ENA
    fail slack hold/func/FF: -0.00689 ns, u_weight_feeder.data_stage$_SDFF_PP0_/QN to u_result_collector.g_tile[7].g_word[7].stored[18]$_DFF_P_/SI
    fail electrical slew/func/SS: 46 pins over; worst g_column[1].u_south/ft_south_scan_in[0] 0.5054 ns (at most 0.25)
    fail clocks slew/func/TT: 98.581 ps (at most 60); 92 of 5180 pins over
    fail clocks port_skew/func/SS/core_clk: 0.065419 ns (at most 0.05), u_sequencer.abort_toggle
    fail constrained crossings/func: core_clk to lite_clk: no bound on the paths to u_registers.read_index[2]$_DFFE_PP_/SI
    fail routing rules/Metal_Spacing/M4: 1, g_activation_memory[1].u_sram.read_data[0] and inst:g_activation_memory[0].u_sram.u_macro

The equivalence, gate-level, power and IR failures have one cause. The
clock tree stage hangs each SRAM's clock pin on the nearest leaf net of
the register tree, and for four SRAMs that net lay below a clock gate
(``u_activation_feeder.u_spare_gate``, ``u_activation_feeder.u_output_gate``,
a weight word gate and a result word gate), so those SRAMs are clocked
only when the gate is open. The stage now accepts only leaf nets that reach
the SRAM's own clock port through buffers (commit of this record); the
next build of the top carries the fix. The result-port miss is mended in
the RTL (the ready input no longer reaches the gate's enable). The scan
port slews, the clock slew and port skew, and the unbounded path from the
core chain into the lite chain are open.

The same run also failed ``structure`` (AXI4-Lite bits that the register
map leaves unused) and ``crossings`` (the lite and core clocks, and the
scan inputs in ``func``), both for want of entries in the configuration.
The entries are now in ``signoff/svu_top.toml``, and ``signoff run
signoff/svu_top.toml --only structure,crossings`` passes on the same
layout. ``lvs``, ``macros``, ``grid``, ``placement``, ``sdc``,
``exceptions``, ``corners``, ``bench``, ``coverage`` and ``mutants`` passed.

Flat timing and array skew
--------------------------

``scripts/flat_timing.py timing`` and ``skew`` read both levels' final
netlists and each copy's parasitics from the two sign-off runs (R10, R11),
with the top's SDC of commit ``7662d1b``. The first flat run read the SDC
while it was being edited, so its FF ``func`` session stopped on an SDC
error; the figures below come from the runs that followed, one per corner.

.. list-table::
   :header-rows: 1

   * - Corner, mode
     - Setup WNS
     - Hold WNS
     - Tile-to-tile hold, worst
     - Failing hold endpoints
   * - SS, func
     - +6.1 ps
     - -23.0 ps
     - +177.0 ps
     - ``core_rst_n`` to two reset registers
   * - SS, scan_shift
     - +5,952.8 ps
     - -25.1 ps
     - +193.3 ps
     - the same two, and ``fill_tvalid``
   * - FF, func
     - +192.8 ps
     - -6.9 ps
     - +70.2 ps
     - the top's scan input of its own run, ``fill_tvalid``, one scan
       input inside each north tile (-1.1 to -1.4 ps)
   * - FF, scan_shift
     - +6,397.5 ps
     - -0.2 ps
     - +86.4 ps
     - ``fill_tvalid``

Every tile-to-tile, feedthrough and core/lite crossing path meets both
checks in both modes at both corners. The tiles' own hold misses at their
chain inputs (R10) therefore come from the budgets, not from the hops. The
misses at ``core_rst_n`` and ``fill_tvalid`` are input budgets counted
from the mean arrival over the whole array (453.7 ps at SS), 53 ps ahead of
the mean over the top's own registers that the top's run uses.

The core-clock skew over all 47,950 registers is 185.7 ps at SS and
133.2 ps at FF, against 100 ps. Each tile spreads over 27.5 ps; the tiles'
mean arrivals lie between 414.4 and 487.3 ps, and the top's own registers
between 400.0 and 584.1 ps. The SRAMs' clock pins are at 416.0 to 554.8 ps.
