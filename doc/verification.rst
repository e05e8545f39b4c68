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

Each run is selected by ``+test=NAME``. All twelve take under 10 s
together.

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
   * - ``fill_start``
     - A start 0 to 8 core edges after the last beat of an activation
       packet whose last beat wraps onto words 0 to 3, of a weight packet,
       and of a one-beat weight packet behind an activation packet to the
       other buffer, each product checked against the new data (FS-1). A
       weight packet and a packet to the product's buffer offered 0 to 4
       core edges after a start's decision, held until the product ends,
       and a packet to the other buffer that proceeds (FS-2). A first beat
       that waits while ``FILL_TARGET`` and ``FILL_ADDR`` are written, and
       one that waits through a lite reset, each written afterwards where
       the registers pointed when it was offered (FS-3).

Beside the data, every run checks the port rules: no transfer in any reset
window, ``fill_tready`` rising exactly 27 core edges after each release of
``core_rst_n`` unless an accepted start holds it low (Interface, Fill
port), AXI4-Lite response order and a latency of one lite cycle
for every response, stable result beats under back-pressure, and
``result_tlast`` on beat 11.

The bench puts each ``lite_clk`` edge 50 ps after its ``core_clk`` edge
and has no delays, so at a lite edge it sees core flags as they are just
after the core edge, where the unit sees them as they were before it. At
the one lite edge where this matters (edge 24 after a release) the bench
accepts either value of ``CORE_READY``, but requires the read and the
start to agree. That allowance also lets the window checks pass with the
edges of release 1.0 (22 and 24) on the RTL with the pin register, so the
pin register's extra edge is caught by the ``fill_tready`` check alone. A
copy of the bench with 26 edges there failed the ``workload`` run
(``fill_tready still low 26 core edges after the release of core_rst_n``),
and one with the window moved a further edge late (24 and 26) failed the
``core_reset`` run.

The bench was last run on the RTL of runs R25 and R26, which mends the three faults
of the fill and start path (Design review, FS-1 to FS-3). Its new run
``fill_start`` was written from the fault report and the Interface, and
each of its three parts failed on the RTL before the mend: the activation
packet at spacings 0 to 5 (wrong sums), the weight beat behind activation
beats at spacings 0 to 2 (wrong sums, or a product that never ended), the
packets whose first beat was taken at the first or second core edge after
a decision (written under the running product), and both waiting first beats (taken at once to the new
target, or after the lite reset into the weight image at row 0). On the
mended RTL every spacing returns the new data, a start 0 core edges after
the activation packet's last beat takes 371 cycles from its handshake
against 364 with nothing to wait for, and ``LAST_CYCLES`` reads 360 in
both. The run models the fill unit's write edges from the fill port's
handshakes and checks the edge at which each of its 50 products begins
(Interface, Start), from 4 to 11 edges after the start's handshake. A copy
of the RTL whose start waited one edge longer failed it (``product began
at edge 1695, expected 1694``), and so did one without the wait, also at
spacings where the sums still came out right. The model does not cover a
core reset, so only this run checks the begin edge. The ``core_reset`` run saw ``fill_tready`` rise 27 core edges after
53 releases and held low by an accepted start after 3, and ``CORE_READY``
read 0 up to a read at edge 23 and 1 from edge 24, with the start agreeing
at every edge. To the twelve runs the sign-off command adds its own items
for the design's instance in the bench, each clock period and the reset.

.. list-table:: Bench on the RTL of runs R25 and R26
   :header-rows: 1

   * - Configuration
     - Items passed
     - ``matvec_cycles``
   * - ``svu_top``
     - 16 of 16
     - 364
   * - ``svu_tile``
     - 15 of 15
     - 364

The frozen RTL (commit ``c60cf16``) gave 363 cycles. The extra cycle is
the result port's slice, which raises ``result_tvalid`` one edge later
(Interface, Result port). The fixed-seed product stays within the 380
cycles of the Specification (Throughput budget), which also gives the
share of other seeds over it.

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

A repeat of the draw at commit ``2694247`` caught 28 of 30 mutants over
all modules and 20 of 20 in control logic (``signoff run
signoff/svu_top.toml -j 2 --only mutants``). Beside this mutant it left one
that holds the chip enable of activation SRAM 1 at 1. That SRAM then reads
its held address again in every idle cycle. No output uses these reads, so
nothing changes at the ports, and only the SRAM power that the Integration
document budgets (Power) grows. The sign-off command's design check lets no
bench reach inside the design (``bench/inside``), so no run can see the
SRAM pins.

The draw on the frozen RTL (commit ``c60cf16``, ``signoff run
signoff/svu_top.toml -j 1 --only mutants``) caught 29 of 30 over all
modules, with one more mutant proved equivalent and one set aside, and 20
of 20 in control logic. The credit-full mutant above is its only survivor.

The draw at commit ``0fd403f`` caught 28 of 30 over all modules and 20 of
20 in control logic, with one more in control logic proved equivalent. Its
survivors are the two of the draw at commit ``2694247``, the credit-full
flag and the chip enable of activation SRAM 1. Six of its mutants lie in
the fill unit, the result collector and the new slice. The bench caught
five of them, and the sixth was proved equivalent.

The draw on the RTL with the pin register (``signoff run
signoff/svu_top.toml -j 4 --only mutants``) caught 29 of 30 over all
modules and 20 of 20 in control logic. One mutant was set aside by the
command (the chip enable of activation SRAM 1 held at 1) and one proved
equivalent. The pin register was drawn, inverted, and the bench caught it.
The credit-full flag above is the only survivor.

The draw on the RTL of run R25 (``signoff run signoff/svu_top.toml -j 3
--only mutants``, twelve runs, before ``fill_start`` checked the begin
edge) caught 29 of 30 over all modules and 20 of
20 in control logic, with the same mutant set aside and one proved
equivalent (the reset value of the fill unit's ``stream_ready``). Nine of
its mutants lie in the fill unit, the sequencer, the registers and the
slice, and the bench caught eight of them. The credit-full flag is again
the only survivor. The same RTL drawn again with the bench of commit
``13801eb``, whose ``fill_start`` checks the begin edge (the step
``mutants_top`` of ``make test``, ``-j 4``, on a fresh clone), gave the
same counts, the same mutant set aside, the same one proved equivalent
and the same survivor.

The tile's draw (``signoff run signoff/svu_tile.toml -j 4 --only
mutants``, tile RTL unchanged since commit ``0fd403f``) caught 29 of 30
and 20 of 20 in control logic, with one proved equivalent. Its survivor
holds bit 0 of ``queue_count_q - issue`` at 1 in ``svu_tile_lane.sv``
(line 169), which only adds a write into lookahead queue entry 3 when the
count after the push is 3. That entry lies above the count, every later
push writes the top valid entry first, and a stale entry reaches only the
scheduler and butterfly inputs of a lane that is not issuing, whose sums
are not accumulated. No tile output is expected to change, but the
command's equivalence proof stopped undecided after 8 frames, so the
mutant stays listed as a survivor and no test was written for it. The
same draw on the RTL of run R26, with the tile's eleven runs of then
(``fill_start`` joined the tile's list afterwards), gave the same result
and the same survivor, and so did the draw with the tile's twelve runs at
commit ``e1747d0`` (``-j 8``).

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
twelve runs (eleven at the tile until commit ``8bf0d6f``). On the RTL of
run R26 these runs covered everything at both levels, with no exclusion:

.. list-table::
   :header-rows: 1

   * - Level
     - Lines
     - Branches
   * - ``svu_top``
     - 804 of 804 (100%)
     - 345 of 345 (100%)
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
it failing on a bad input. At commit ``0fd403f`` the run passed, with no
output unknown in 1,242 samples, and ``--fault skip_lite_reset`` failed
with ten outputs unknown, ``fill_tready`` among them. On the RTL of run R25 it passed
again, with no output unknown in 1,242 samples.

Pin line-up
-----------

``flow/scripts/check_lineup.tcl`` (``make lineup``) reads the final top,
the database that is handed over, and ``make lineup-placed`` runs it on the
placed top for trials. Before release 1.0.1 ``make signoff`` ran it on the
placed top only.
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

Utilization and SLVT share
--------------------------

``flow/scripts/check_floorplan.tcl`` measures each level's utilization
(the top's over its own strip) and the share of SLVT cells among the
cells that carry logic (fillers, decaps and taps left out), and fails
above 35%. ``make -f flow/Makefile tile-check_final`` runs it on the final
database. The routed tile of run R06 passed with a utilization of 63.4% and
27.0% SLVT, and the same run with ``SLVT_LIMIT=20`` failed with "SLVT share
27.0% is over the limit of 20%".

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

Flat timing
-----------

``scripts/flat_timing.py timing`` (``make flat-timing``) times the
assembled array flat in OpenSTA. Each session loads one corner, because the
propagated clock latencies of several corners loaded together mix. It
reads the kit's SS or FF Liberty of the three threshold flavors and the
typical SRAM views, links the top's final netlist with the tile's netlist
as a module, and reads the top's SPEF and the tile's SPEF once for each
tile instance (``read_spef -path``). The tile's Liberty view is not read.
The top's SDC follows, with ``SIGNOFF_MODE`` set to ``func`` or
``scan_shift`` and ``clock_tree_built`` set, so that its port delays refer
to the mean clock arrival, and every clock is propagated. The SRAMs keep
the SDC's further 10% derate. The sessions run ``flow/scripts/flat_load.tcl``
and ``flow/scripts/flat_timing.tcl`` on two threads, and each of the four
runs takes 10 to 13 minutes.

By default you time what the sign-off command writes for each level,
``layout/final.v`` and ``parasitics/CORNER.spef`` under
``build/signoff/svu_top`` and ``build/signoff/svu_tile``. You give other
folders of the same layout with ``--top`` and ``--tile``:

.. code-block:: sh

   make flat-timing
   make flat-timing FLAT_ARGS="--top DIR --tile DIR --corners slow --modes func"

A run writes ``report.txt``, ``paths.txt`` (the worst path of each class
with both clock paths expanded) and ``session.log`` into
``build/flat-work/timing/CORNER_MODE``. It reports the setup and hold WNS
and TNS over all paths, and for each class below the worst slack and the
number of endpoints, each counted with its worst path.

.. list-table::
   :header-rows: 1

   * - Class
     - Paths
   * - ``tile_to_tile``
     - from a register in one tile, through that tile's output pins, to a
       register or clock gate in another tile
   * - ``feedthrough``
     - through the ``ft_`` pins of the south tiles, between the top and the
       north tiles, the scan wires included
   * - ``core_to_lite``, ``lite_to_core``
     - from a register of one clock to a register or clock gate of the
       other (DR-10)

A run fails on a negative setup or hold slack anywhere, a class without a
path, a missing input, an OpenSTA error, a line of output that the script
does not recognize, and a session longer than 90 minutes. It also stops
after the load when a driver with a load has no parasitics, because
OpenSTA then times the net as if it had no wire and gives no warning.
Drivers without a load, such as the dummy loads of a clock tree and unused
input ports, have no net in a SPEF and are not counted. A path that leaves
a tile and comes back into it stops the run too, because it could hide a
tile-to-tile path at its endpoint.

Until the sign-off runs exist, ``scripts/flat_timing.py stand-ins`` writes
both levels from their placed databases into ``build/flat-work/stand-in``,
with OpenROAD's placement estimate as the SPEF. The kit has one set of
layer RC, so both corners get the same SPEF. The placed databases have no
clock trees. Propagated, each ``core_clk`` is then one unbuffered net with
thousands of sinks and latencies of 30 to 70 ns, so these runs show that
the load and the checks work, not how the array times. With
``--trial-tree --out build/flat-work/trial-tree`` the script first builds a
clock tree at both levels with OpenROAD's default settings, the top's
balanced against a timing view of the tile with its trial tree. Neither
tree is the project's, and no hold repair follows them.

.. list-table:: Flat timing of the stand-ins, worst slack in ps (setup / hold)
   :header-rows: 1

   * - Input, corner, mode
     - All paths
     - ``tile_to_tile``
     - ``feedthrough``
     - ``core_to_lite``
     - ``lite_to_core``
   * - placed, SS, func
     - -64,450 / -57,609
     - -57,442 / -29,439
     - -57,005 / -32,733
     - -61,551 / 35,370
     - 29,035 / -57,609
   * - placed, SS, scan_shift
     - -52,551 / -56,040
     - -48,442 / -22,132
     - -48,005 / -34,770
     - -52,551 / 35,370
     - 38,035 / -56,040
   * - placed, FF, func
     - -50,134 / -47,852
     - -40,938 / -23,299
     - -39,989 / -28,329
     - -46,683 / 26,683
     - 23,245 / -47,852
   * - placed, FF, scan_shift
     - -43,336 / -46,627
     - -31,938 / -21,718
     - -30,989 / -21,347
     - -37,683 / 26,683
     - 32,258 / -46,627
   * - trial trees, SS, func
     - -343.5 / -502.1
     - 149.6 / -24.9
     - -63.2 / -69.0
     - -343.5 / 612.5
     - 1,017.6 / -502.1
   * - trial trees, SS, scan_shift
     - 5,997.3 / -502.1
     - 9,149.6 / -24.9
     - 6,236.4 / -32.2
     - 8,656.5 / 612.5
     - 10,017.6 / -502.1
   * - trial trees, FF, func
     - 6.9 / -326.7
     - 495.7 / -54.1
     - 212.6 / -54.1
     - 239.3 / 314.5
     - 960.2 / -326.7
   * - trial trees, FF, scan_shift
     - 6,301.0 / -326.7
     - 9,495.7 / -54.1
     - 6,518.5 / -54.1
     - 9,239.3 / 314.5
     - 9,960.2 / -326.7

Every run found 2,599 tile-to-tile and 2,632 feedthrough endpoints in
``func`` and 807 and 704 in ``scan_shift``, where the scan enable holds the
flops' D inputs off, and 40 core-to-lite and 29 lite-to-core endpoints. On
the trial trees the worst tile-to-tile hold path is the weight feedthrough
hop from S0 to N0 (-54.1 ps at FF). Its data reaches N0 61 ps after S0's
clock, and N0's clock arrives 133 ps after S0's. That hop has no delay
cells yet, which the tile's hold repair must add (Specification, Timing
budgets at the tile ports). The crossing hold paths fail because the trial
tree does not balance ``lite_clk`` against ``core_clk``.

Every run above fails, and so do these inputs:

* ``make flat-timing`` before the sign-off runs fails all four runs on the
  four missing inputs.
* A copy of the top's SPEF cut after its first 300,000 lines, at the end of
  a net, loads without a message from OpenSTA. Before the parasitics check
  was added, the run went on and reported a setup WNS of -64,249 ps
  against -64,450 ps with the whole file (placed, SS, ``func``). With the
  check it stops after the load, with 3,781 loaded drivers that have no
  parasitics and 3,177 that have part of them.

None of these inputs passes, and the passing runs below come from sign-off
outputs.

On the sign-off outputs of runs R10 and R11 every class passed both checks
in both modes at both corners (tile-to-tile hold at least +177.0 ps at SS
and +70.2 ps at FF, setup at least +302.1 ps at SS), and all four runs
failed on hold elsewhere: -23.0 and -25.1 ps at SS from ``core_rst_n``,
and at FF -6.9 ps on a scan input of the top, -4.9 ps from
``fill_tvalid`` and -1.1 to -1.4 ps on one scan input inside each north
tile (runs/r11_top_signoff.rst).

On the sign-off outputs of runs R13 (tile) and R15 (top), three of the four
runs passed. In ``func`` at SS, setup met by 30.3 ps and hold missed by
4.1 ps on 8 endpoints, all from a south tile's result registers to the
result collector of tiles 3 to 5, where the top's own run reads 5.3 ps of
slack. Tile-to-tile hold was at least +179.5 ps at SS and +82.9 ps at FF
(runs/r15_top_corridors.rst).

On the sign-off outputs of runs R13 (tile) and R17 (top), three runs
passed: ``func`` at SS (setup +27.8 ps, hold +0.5 ps), ``scan_shift`` at
SS (+5932.1 ps, +30.1 ps) and ``func`` at FF (+146.3 ps, +7.5 ps). The
fourth, ``scan_shift`` at FF, and the skew run were cut off when their
session stopped, and have no result for R17 (runs/r17_top_eco_passes.rst).

On the sign-off outputs of run R18 (both levels) all four runs passed:
``func`` at SS with setup +33.5 ps and hold +2.0 ps, ``scan_shift`` at SS
(+5941.3 ps, +21.9 ps), ``func`` at FF (+143.5 ps, +7.5 ps) and
``scan_shift`` at FF (+6430.4 ps, +8.6 ps), with tile-to-tile hold at
least +179.7 ps at SS and +83.1 ps at FF (runs/r18_release.rst).

On the release build, run R20, all four runs passed with R19's figures:
``func`` at SS with setup +31.2 ps and hold +2.6 ps, ``scan_shift`` at
SS (+5941.5 ps, +22.5 ps), ``func`` at FF (+143.4 ps, +7.5 ps) and
``scan_shift`` at FF (+6430.1 ps, +8.6 ps), with tile-to-tile hold at
least +180.0 ps at SS and +83.4 ps at FF, and the skew run passed with
97.9 ps at SS and 51.3 ps at FF (runs/r20_release_build.rst).

Clock skew across the array
---------------------------

``scripts/flat_timing.py skew`` (``make skew``) loads the array as flat
timing does, in the ``func`` mode at each corner, and runs
``flow/scripts/array_skew.tcl``. It takes the ``core_clk`` latency at the
clock pin of every register of the top and of the eight tiles, clock-gated
registers included. The latency is the mean of the early and late arrival
at the pin, less the time of the source edge, so that the SDC's derates
cancel. You get the minimum, maximum, mean and skew (maximum less minimum)
for the top, for each tile copy and for the whole array, and beside them
the latency at each SRAM clock pin, which the skew leaves out. The run
fails when the array-wide register skew exceeds 100 ps (Specification,
Timing budgets at the tile ports). ``--limit`` sets another limit in ps. It
takes the same ``--top`` and ``--tile`` options, writes ``report.txt`` and
``session.log`` into ``build/flat-work/skew/CORNER``, and takes about 7
minutes a corner.

A skew from ideal or unbuilt clocks is not a measurement. The run counts
the buffers and inverters that carry ``core_clk`` in the top and in each
tile copy, and when any of them has none it reports that the clocks are
ideal and fails. It also fails when ``core_clk`` is not propagated, when
the earliest latency is not above zero, when it finds other than eight
SRAM clock pins, and on the faults of the load that stop flat timing.

.. list-table:: Clock skew of the stand-ins in ps
   :header-rows: 1

   * - Input, corner
     - Top
     - Each tile copy
     - Tile copies' means
     - Array
     - Result
   * - placed, SS
     - 34,372
     - 12,033 to 14,110
     - 49,311 to 64,834
     - 41,687
     - FAIL, clocks ideal
   * - placed, FF
     - 24,187
     - 3,236 to 3,698
     - 38,858 to 53,415
     - 30,840
     - FAIL, clocks ideal
   * - trial trees, SS
     - 157.8 (702.1 to 859.8)
     - 48.6 to 50.2
     - 660.6 to 752.6
     - 224.3
     - FAIL
   * - trial trees, FF
     - 139.9 (429.1 to 569.0)
     - 43.8 to 45.0
     - 459.4 to 510.7
     - 139.9
     - FAIL
   * - runs R10 and R11, SS
     - 184.1 (400.0 to 584.1)
     - 27.5
     - 414.4 to 487.3
     - 185.7
     - FAIL
   * - runs R10 and R11, FF
     - 133.2 (251.9 to 385.2)
     - 28.0 to 28.4
     - 278.8 to 325.0
     - 133.2
     - FAIL
   * - runs R13 and R15, SS
     - 79.8 (400.4 to 480.2)
     - 26.2
     - 378.0 to 395.1
     - 117.3
     - FAIL
   * - runs R13 and R15, FF
     - 74.3 (248.8 to 323.1)
     - 27.8 to 27.9
     - 266.2 to 282.4
     - 74.3
     - PASS

The placed databases fail with no clock buffer or inverter in any of the
nine parts. On the trial trees the array's skew comes from the top's own
registers and from the spread of the tile copies' mean latencies, while
each tile's own tree holds about 50 ps. The SRAM clock pins lie between
672.7 and 837.0 ps at SS. With ``--limit 300`` the trial trees pass at both
corners, which shows the passing outcome of the check.

Run R18, the candidate build of release 1.0
-------------------------------------------

On the build of run R18 (a clean clone of commit ``573d3b2``, sign-off
runs at ``f893291``; runs/r18_release.rst) these were run: ``make
signoff`` (both levels to GDS, both sign-off runs with ``--record``, the
final floorplan checks, the scan shift simulation, flat timing, the skew
run and the outline check), ``make lineup`` by hand, ``make handoff`` with
its read-back, and ``signoff run --release`` at both levels. The sign-off
runs include the bench, coverage, mutants and the gate-level runs of both
levels. CI passed on a clean clone of commit ``7bacb9a`` with an empty
home (11 of 11 steps), which includes the four-state reset run and the
model tests. Not run on this build: the reset run and the model tests
outside CI, and any DRC window beyond the command's sample.

Run R19, ground lines at the top's edges
----------------------------------------

On run R19 (R18's routed top with the stage ``9_power_eco`` of commit
``7e3587d``; runs/r19_top_power.rst) these were run: the top's whole
sign-off with ``--record`` (SIGNOFF PASS, 30 checks, including the bench,
coverage, mutants and gate-level runs), the top's final floorplan check,
flat timing and the skew run. Four trial layouts of the drop analysis
ran with ``--only power,ir`` on R18's routed top, in five runs (one
trial again with the tiles' power). Not run on R19: the tile's flow and
sign-off (R18's stand for the same tile GDS), the line-up, the scan
shift simulation (the top's netlist is byte-identical to R18's) and
``--release``; ``make handoff`` ran, and read every view back. CI passed
on a clean clone of commit ``3e21517`` (R19's record) with an empty
home, 11 of 11 steps in 1,075 s, including the four-state reset run and
the model tests. The stage's stop on a line too near another net was
seen to fire once on a bad input: asked for an M8 line at
y = 14.0 um, 1.4 um below the first VDD line, it ended with ``new M8 line
2808 13200 421536 14800 lies within 2.4 um of VDD at 3448 16200 421800
17800`` and exit status 1, and wrote no database.

Run R20, the build of release 1.0
---------------------------------

On the build of run R20 (a clean clone of commit ``7e3587d``, its flows
to GDS there, then fast-forwarded to the release commit ``2250dac``, where
only ``9_power_eco`` ran again and wrote a byte-identical database;
runs/r20_release_build.rst) these were run at ``2250dac``: ``make
signoff SIGNOFF_ARGS=--record`` (both levels' whole sign-off runs, which
include the bench, coverage, mutants, equivalence and gate-level runs of
both levels; the final floorplan checks; the line-up; the scan shift
simulation; flat timing; the skew run; the outline check), ``make
reset-x``, ``make handoff RUN=R20`` with its read-back, and ``signoff
run --release`` at both levels. CI passed on a clean clone of commit
``c07d928`` (R20's record, whose design and flow files are those of
``2250dac``) with an empty home, 11 of 11 steps in 904 s, including the
four-state reset run and the model tests. Not run on this build: the model
tests (``make model``) outside CI, and any DRC window beyond the
command's sample.

Run R23, the clock ECO on R22's routed top
------------------------------------------

On run R23 (R22's stages up to the layer stage, then ``9_clock_eco`` and
the later stages at commit ``b0fb6ae``; runs/r23_clock_eco.rst) these
were run: the top's whole sign-off without ``--record`` (SIGNOFF PASS, 31
checks, including the bench, coverage, mutants and gate-level runs, and
``record`` against R22's figures), ``make margins``, the skew run, flat
timing, the line-up, the outline check, the top's final floorplan check,
``parasitics_gap`` and the scan shift simulation. The scan shift simulation of the top
failed once: Verilator's hierarchical build compiled the tile model's
precompiled header while that model's root header was still being
written, and the bench was not built; run again unchanged it passed
(49,120 of 49,120 flops). That is a race in the simulator's build, and a
run of ``make scan-shift`` can fail on it again. Not run on R23: the
tile's flow and sign-off (R21's stand for the same tile database),
the hand-off and ``--release``. CI passed on a clean clone of
``d93e9ea`` (R23's flow and records) with an empty home, 11 of 11 steps.

Open
----

* Expression (condition) and toggle coverage of the RTL are not measured.
* The gate-level runs of the bench (``gatesim``) failed in the tile's
  first sign-off run (R08) on a bench monitor whose reset check lost its
  cycle condition to operator precedence. With the monitor fixed, all 22
  passed in runs R09, R10 and R13. On the top's first final netlist (R11), 11
  of 22 failed, because four SRAMs were clocked through clock gates
  (Design review, LR-5). On R15's final netlist all 22 passed.
* The scan shift simulation passed on both final netlists: the tile's of
  runs R10 and R13 (four chains of 1,340 flops, the feedthroughs straight
  and ``ft_north_scan_en`` held at 1, 175 s for R13) and the top's of runs
  R11 (35 chains, 48,060 scan flops), R15 (35 chains, 49,119 of 49,119
  scan flops with the stream slices, 516 s) and R17 (the same chains,
  509 s). On R17's final netlist the gate-level runs passed 22 of 22.
* Commit ``0fd403f`` changes the top's RTL only. On it the bench, coverage,
  the mutant draw and the four-state reset run were made, and the model
  tests (``make model``) were not. The gate-level runs, the scan shift
  simulation, flat timing and the skew run were made on R15's layout of
  the changed top.
