Verification
============

The unit is verified at its ports by one self-checking testbench,
``tb/svu_top_tb.sv``, written from the Interface document. The bench
decodes every weight image that it writes, as a lane does, and computes
every sum itself. For the cases that the model generates it also checks
that its decoded matrix equals the model's and that its sums equal the
reference model's (``model/reference.py``). You run it through the sign-off
command:

.. code-block:: sh

   signoff run signoff/svu_top.toml --only lock,design,bench

The tile has no bench of its own. It is tested where it stands, in all
eight places, by the same runs (``signoff/svu_tile.toml``).

Runs
----

Each run is selected by ``+test=NAME``. All eleven take about 4 s of
simulation together.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``workload``
     - Three products of the 48 x 512 benchmark at 50% density, with the
       next vectors filled into the other buffer during each. Prints
       ``FIGURE matvec_cycles`` for the slowest product, counted from the
       start write's handshake to the last result beat.
   * - ``dr1``
     - The skewed matrix of DR-1, packed with padding.
   * - ``density``
     - Densities of 0% and 100% (448 columns, the widest that fits), and a
       product whose south-row lanes are empty, so that the chain backs up
       from N3 into S3.
   * - ``columns``
     - 32 columns, and 1,024 columns with lane 0 of every tile at its
       capacity of 512 bytes.
   * - ``backpressure``
     - Random gaps on ``fill_tvalid`` and random ``result_tready``.
   * - ``registers``
     - Reset values, byte strobes, read-only and W1C bits, unmapped
       addresses, address and data in either order, a read and a write of
       one register together, and ``irq``.
   * - ``core_reset``
     - A long and a one-cycle core reset in mid-product, each followed by
       an exact product; ``ABORTED`` and ``irq``; a start refused while the
       core is not ready and accepted once it is; a core reset during a
       fill packet and during a result packet; a start at every core edge
       from 6 before to 8 after a core reset, each ending in SLVERR,
       ``DONE`` or ``ABORTED`` (RV-2); ``STATUS`` reads and starts at every
       lite edge after a release (RV-3).
   * - ``lite_reset``
     - A lite reset in mid-product that the product survives, and a fill
       aimed at the running buffer held off while a fill to the other
       buffer proceeds.
   * - ``back_to_back``
     - Products back to back, each ``DONE``, interrupt and
       ``PRODUCT_COUNT``, and a start while busy refused.
   * - ``illegal_start``
     - Column counts of 0, 48 and 1,056 and stream lengths of 0 and 257
       refused with ``ERROR``.
   * - ``cut_short``
     - A lane whose queue empties while it waits for a bitmap (DR-2), a
       product with nonzeros only in the first 32 of 1,024 columns followed
       at once by another product, and the ``late_chunks`` case, whose t7
       lanes pass chunks 0 and 1 before those chunks arrive and whose t6
       rows are all zero (RV-1).

Beside the data, every run checks the port rules: no transfer in any reset
window, ``fill_tready`` rising exactly 26 core edges after each release of
``core_rst_n``, AXI4-Lite response order and a latency of one lite cycle
for every response, stable result beats under back-pressure, and
``result_tlast`` on beat 11.

The bench puts each ``lite_clk`` edge 50 ps after its ``core_clk`` edge
and has no delays, so at a lite edge it sees core flags as they are just
after the core edge, where the unit sees them as they were before it. At
the one lite edge where this matters (edge 23 after a release) the bench
accepts either value of ``CORE_READY``, but requires the read and the
start to agree.

Mutants
-------

The sign-off command draws mutants of the RTL and runs the bench on each
(``--only mutants``). The first draw left three survivors. Two now fail
the bench:

* A stuck bit in the reset stretch counter shortened the stretch and the
  ready delay. The Interface document now states the delay exactly, and
  the bench checks it after every release.
* An inverted term in S3's chain output let S3 overwrite a full output
  register when N3 was not ready. No earlier run backed the chain up that
  far, and the product with empty south-row lanes does.

The third cannot be caught at the ports. It holds the weight feeder's
credit-full flag of tile 7 at 1, so the feeder reports done before tile 7's
last credits return. The feeder's done ends a product only together with
the collector's record of the last result beat. A tile sends its result
words only after it has popped all words of the product, and each credit
reaches the feeder three cycles after its pop, through the same
feedthrough stages as the result words, while the tile's last result word
leaves its pin at least 14 cycles after the pop. Every counter is
therefore full before the last beat can be sent, and a done that ignores
one tile's credits ends every product in the same cycle.

A repeat of the draw at commit ``28b4de1`` caught 29 of 30 mutants over
all modules and 20 of 20 in control logic, and left this mutant as the
only survivor (``signoff run signoff/svu_top.toml --only mutants``).

Coverage
--------

The sign-off command also measures line and branch coverage of the RTL
over all runs of the bench. Each arm of an ``if`` or ``?:`` and each case
item is a branch. All instances of a module count as one, so a line is
covered when any tile or lane reaches it. Each level must reach 90% of its
lines and of its branches. You run both levels with ``make coverage``, and
CI runs them as the steps ``coverage_top`` and ``coverage_tile``:

.. code-block:: sh

   signoff run signoff/svu_top.toml --only coverage
   signoff run signoff/svu_tile.toml --only coverage

The tile's figure counts only the tile's modules, reached through the same
eleven runs. At commit ``28b4de1`` these runs covered everything, with no
exclusion and no run added:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``svu_top``
     - 755 of 755 (100%)
     - 314 of 314 (100%)
   * - ``svu_tile``
     - 376 of 376 (100%)
     - 126 of 126 (100%)

Lines and branches that a run does not reach are listed in
``coverage/uncovered.txt`` in the run's output folder, which was empty at
both levels. Full line and branch coverage shows that every statement ran,
not that every combination of conditions did, and the mutant draw remains
the measure of how well the bench checks what it reaches.

Four-state reset simulation
---------------------------

``tests/reset_x/run.py`` (``make reset-x``) simulates ``svu_top`` in Icarus
Verilog, where every flop starts unknown, with the kit's own model of the
clock-gate cell. It applies the power-up reset, then a core reset alone and
a lite reset alone in idle time, and fails when any control output
(``fill_tready``, ``result_tvalid``, ``result_tlast``, the AXI4-Lite
readies, valids and responses, ``irq``, ``scan_out``) is unknown after a
release, or a data output is unknown while its valid is high. Its first
run found ``axil_bresp`` and ``axil_rresp`` unknown after reset, which the
RTL now clears. ``--fault skip_lite_reset`` and ``--fault x_arvalid`` show
it failing on a bad input.

Pin line-up
-----------

``flow/scripts/check_lineup.tcl`` (``make lineup``) reads the placed top.
It finds the tiles by their master, puts them in chain order from their
places, and checks every chain hop and every feedthrough net between a
south tile and the north tile above it: the net joins exactly the two
pins, each pin lies on the tile edge that faces the other, the channel is
at most 10 um, and the pins line up along the channel within one grid
step. It also checks that every unused chain output has its ready tied
high and every unused chain input its valid tied low. On the top placed in
run R04 it passed 1,538 nets and 17 tie-offs. A copy of that database with
N1 moved 0.5 um east failed on 287 nets, and one with S1's north ready
moved onto a tie-low net failed on that tie.

Scan shift simulation
---------------------

``scripts/scan_shift.py`` (``make scan-shift``) shifts a random pattern
through every scan chain of a gate-level netlist, either the tile alone or
the top with its eight tiles. Yosys ``read_liberty`` writes functional
models of the kit's standard cells into the work folder
(``build/scan-work``) on every run. It leaves out the clock-gate cell, so
the script adds its own model of that cell, a latch that is open while the
clock is low and an AND gate. The SRAMs use the models in ``tb/models``,
and physical-only cells such as taps, fillers and decaps become empty
modules. Verilator builds the testbench with two jobs. At the top level it
builds the tile once, as a hierarchical block, for all eight places.

The testbench holds ``scan_en`` high, as the ``scan_shift`` mode of the
constraints does, holds the resets inactive and runs both clocks together.
Every cycle it drives an independent random bit into each ``scan_in``, for
as many cycles as the netlist has scan flops plus 256, and samples each
``scan_out`` before the rising edge. A chain's length is the delay at which
its ``scan_out`` repeats its ``scan_in``, found by correlation, and every
bit after that delay must match, inverted once for each flop because the
scan flop has QN only. The run fails on any mismatch, on a chain of length
zero, and when the lengths do not add up to the number of scan flops in the
netlist. It also fails on a missing file or tool, a netlist statement that
it cannot parse, a cell without a model, a sequential cell that is not a
scan flop, a compile error and a time-out. At the tile level the scan
feedthroughs must pass their inputs straight through, and
``ft_north_scan_en`` must stay high.

``make scan-shift`` reads the final netlists of both levels. Until they
exist, you can give the placed databases instead, which the script writes
out as netlists with OpenROAD:

.. code-block:: sh

   make scan-shift TILE_NETLIST=build/flow-tile/6_place.odb \
       TOP_NETLIST=build/flow-top/6_place.odb

.. list-table:: Scan shift on the placed netlists
   :header-rows: 1

   * - Level
     - Chain lengths (flops)
     - Scan flops on chains
     - Run time
   * - tile
     - 1,340 on each of chains 0 to 3
     - 5,360 of 5,360
     - 3.5 min
   * - top
     - 1,340 on each of the 32 tile chains, 2,506 on chains 32 and 33
       (``core_clk``), 110 on chain 34 (``lite_clk``)
     - 48,002 of 48,002
     - 9 min

Icarus Verilog (``--simulator icarus``) gave the same four lengths for the
tile in about 10 minutes. It is too slow for the top.

``--cut INSTANCE`` ties one scan flop's SI low in a copy of the netlist,
which must make the run fail. On the placed tile, ``--cut
'u_chain/tail_q[90]$_DFF_P_'`` failed chain 1, at whose best delay 306 of
672 bits were wrong, and found 4,020 of 5,360 scan flops on the chains.
On the placed top, ``--cut 'u_registers.abort_seen$_DFF_P_'`` failed the
``lite_clk`` chain 34 and found 47,892 of 48,002 scan flops on the chains,
while the other 34 chains passed.

Open
----

* Expression (condition) and toggle coverage of the RTL are not measured.
* The gate-level runs of the bench (``gatesim``) wait for the final
  netlists.
* The scan shift simulation has run on the placed netlists only. The
  routed final netlists are not written yet.
