Design review
=============

The architecture was reviewed before design work by reviewers who had no
part in it and had only the requirements and the architecture in hand. They
worked concrete cases through it and recomputed its budgets, and they
reported only faults that they could show with a failing case. Findings
DR-1 to DR-10 come from that review. A second review read the revised
architecture and the requirements, without running anything, and found
SR-1 to SR-6. Every finding has a fix in the Specification and the
Interface document. SR-2 and SR-6 are fixed in the sign-off configuration
and the constraints, and the runs that would show them are not made yet.

The last column names the testbench run, model test, flow run or script
that covers the finding. The runs table records whether it has passed.
"Not run yet" means that nothing covers the finding so far.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - Lane 0 of t0 has 20 of every 32 columns set and lane 1 only 4. Fed
       the same slots, lane 1 runs two segments ahead, fills its queue and
       buffer with entries that are not eligible, and the tile stops
       popping. Credits stop for all tiles, lane 0 starves and the window
       never moves.
     - high
     - A zero byte in a weight position is padding. The packer pads every
       lane by the rule in the Specification (Weight input and stream
       buffers), which keeps every lane within two chunks of the slowest
       lane's cursor, and refuses images that do not fit. The
       performance model sizes the buffer and flags a run that stops
       making progress.
     - dr1 (the skewed matrix), workload, and a model test that packs the
       skewed matrix and runs it to completion
   * - DR-2
     - Chunk 0 reaches t0 about 4 cycles after start, but a lane needs 5
       stream bytes (about 10 cycles) for its first entry. With all queues
       empty the window dropped chunks 0 to 3, and columns 0 to 31 could
       never issue. The same happens when a queue empties mid-product.
     - high
     - Each lane publishes a column cursor, and chunk ``base`` is dropped
       only when every cursor has passed it. A picked entry holds its
       lane's cursor until the end of the pick cycle, so the chunk outlives
       the butterfly's read in the next cycle.
     - every bench product, cut_short (queues that empty while their lanes
       wait for a bitmap)
   * - DR-3
     - A lite reset at cycle 150 of a product returned its column count,
       stream length and buffer to their defaults, so the feeders stopped
       early or read the wrong buffer. A fill aimed at the buffer being
       read wrote a single-port SRAM under the product.
     - high
     - The sequencer copies every product parameter at start. The fill unit
       latches its target per packet and holds ``fill_tready`` low for a
       packet to the weights or the running buffer until the product ends,
       and during a lite reset.
     - lite_reset (a lite reset mid-product, and fills aimed at the running
       buffer and at the weights)
   * - DR-4
     - 9,831 um\ :sup:`2` of SRAMs and about 2,700 um\ :sup:`2` of cells
       in a strip 90 um tall fill only about 35% of it, against 52%. The
       command's own figure counts the tiles and matches neither.
     - high
     - The top's utilization is measured by the project's script over the
       strip. The quarter turn proposed first is withdrawn (SR-3), so the
       miss stands in signoff/pending with its figure (33% to 34%) and its
       cause, the 84 um height of the SRAM.
     - not run yet (floorplan run and utilization script)
   * - DR-5
     - At six lanes the row map covered rows 0 to 47 only, and two rows a
       lane needed 640 bytes of stream against 512.
     - medium
     - A product covers ``8*LANES`` rows, one a lane, and the 380-cycle
       limit holds for an ``8*LANES`` by 512 matrix. ``LANES`` is 6, so a
       product covers 48 rows and each lane has 512 bytes of stream in
       16-bit slots.
     - workload
   * - DR-6
     - A one-cycle done launched at 2 ns is gone before the lite flops
       sample at 4 ns, and a one-lite-cycle start is seen on two core edges,
       so a product runs twice.
     - medium
     - Core events set sticky status bits. Lite strobes pass a rising-edge
       detector in the core domain.
     - back_to_back (checks every done, interrupt and the product count)
   * - DR-7
     - S0 drives each chunk east and north. With the unused north ready
       tied low, an output that waits for both readies never fires.
     - medium
     - The output register advances when both readies are high, and the
       top ties the ready of every unused chain output high.
     - every bench product (chunk 0 must reach t7), and the pin line-up
       check (``make lineup``), which reads the 17 tie-offs from the placed
       top
   * - DR-8
     - A core reset of 16 cycles mid-product left busy set and done never
       came. A start written during the reset got OKAY, and a start in the
       first lite cycle after release reached tiles still in reset.
     - medium
     - A core-ready flag crosses into the lite domain, and a start while
       not ready gets SLVERR and starts nothing. Busy is read from core
       state. A dropped product sets ``ABORTED``, which can raise ``irq``.
     - core_reset (mid-product, and a start in the first cycle after
       release)
   * - DR-9
     - At 1,024 columns and 50% density a lane needs 32 x 4 + 512 = 640
       bytes, more than the weight SRAMs hold for it.
     - medium
     - The capacity is stated (512 bytes a lane, 256 rows). The packer
       refuses larger images, and a start with more than 256 rows or an
       illegal column count gets SLVERR and sets ``ERROR``.
     - illegal_start, columns, and a model test that packs a 512-byte and
       a 513-byte row
   * - DR-10
     - ``lite_clk`` comes from an outside divider whose clock-to-output is
       34 to 42 ps at FF and 69 to 95 ps at SS. With aligned edges the SDC
       closed core-to-lite hold against an edge that is really later, and
       gave lite-to-core paths setup time that they do not have.
     - medium
     - The offset is stated at the ports as 0 to 100 ps. The SDC models it
       as early and late source latency, and every crossing path is closed
       over the range.
     - not run yet (``signoff`` timing in ``func`` at SS and FF, and the
       flat-timing script)
   * - SR-1
     - A product was declared done on its last result beat, while chunks
       were still travelling the chain. A start accepted then could mix
       the chunks of two products.
     - high
     - Busy and done wait until every weight word and chunk of the product
       has been consumed, the feeders are done and every tile is idle. A
       start while busy gets SLVERR and starts nothing.
     - cut_short (a sparse tail, then a start on done), back_to_back (a
       start while busy)
   * - SR-2
     - The top's IR analysis had currents for its own cells and SRAMs only,
       so the grid above the eight tiles carried no tile current and its
       drop read too low.
     - high
     - The top's analysis applies each tile's power, measured in the
       workload run, to that tile instance at its M6 supply pins.
     - not run yet (``signoff`` drop analysis of the top)
   * - SR-3
     - The SRAMs turned a quarter turn cannot be made in a FinFET process,
       where macros may only be placed R0, R180, MX or MY.
     - high
     - The SRAMs stand upright in a strip 90 um tall. The top's
       utilization miss is listed in signoff/pending.
     - not run yet (floorplan run and the CI check of macro orientation)
   * - SR-4
     - A core reset of one cycle reached the north row two cycles after the
       south row, so stale credits, weight words and result words stayed
       in the north-row paths and arrived at logic that had already left
       reset.
     - high
     - The top stretches the reset so that every tile and feedthrough
       stage is in reset together for at least 12 cycles.
     - core_reset (a one-cycle reset mid-product, then a full product)
   * - SR-5
     - A core reset in the middle of a fill packet made the fill unit take
       the packet's remaining beats as a new packet at the new address. A
       reset in the middle of a result packet left it without
       ``result_tlast``.
     - medium
     - The packet-open bits survive a core reset alone. The fill unit then
       discards beats up to and including ``fill_tlast``, and the collector
       sends one terminating beat of zeros with ``result_tlast``.
     - core_reset (a reset in a weight fill packet and in a result
       packet)
   * - SR-6
     - A hop from a flop through an output buffer and a short wire takes
       about 40 ps at FF, while the receiving tile's clock can be 100 ps
       later. Nothing budgeted hold between tiles.
     - high
     - The tile SDC gives ``-min`` delays of -70 ps at the inputs and -50
       ps at the outputs, which the tile meets with delay inside it, so a
       hop covers 100 ps of skew, OCV and the hold uncertainty. Flat timing
       checks every hop.
     - not run yet (tile sign-off and the flat-timing script)

The first review also checked these points and found them sound: the XOR switch
settings and broadcast, S2's masking of its own previous picks, the row map
and result beat order, exact INT32 sums, the credit loop of about 13 cycles
against 12 credits, weight capacity at 512 columns, the activation buffer
size and feed rate, pins per edge, single-cycle timing of the multiplier,
accumulator and butterfly at SS, and the split of the IR limit into 1% and
2%.

Review of the changes made with the RTL
---------------------------------------

The changes made while the RTL was written (six lanes, upright SRAMs, the
one-item decoder, the two-cycle accumulator, one window drop a cycle, the
pick pointer that restarts per product, unregistered chain readies, the
padding rule, the exact release-to-ready timing, the packet-open bits and
the result FIFO without credits) were reviewed in the same way, from the
requirements, the architecture and the two documents, without the RTL or
the bench. That review found RV-1 to RV-9 and found sound the butterfly
conflict rule at six lanes (checked over every row and column pair), S2's
use of a one-cycle-old snapshot, the window without a record of granted
requests, the padding rule's deadlock bound, the split accumulator, the
pointer's bound on a lane's wait, the chain and its skid buffer, the reset
stretch and the rates of the credits and the activation feeder.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - The six lanes of t7 have no weight in columns 0 to 15, so they pass
       chunks 0 and 1 before those chunks reach t7. A window that dropped a
       chunk before its arrival would later take chunk 0 for chunk 4.
     - medium
     - The RTL already drops only a chunk that has arrived, since it counts
       the chunks held from ``base``. The Specification (Window) now says
       so.
     - cut_short (the late_chunks case)
   * - RV-2
     - A start whose handshake meets the first cycles of a core reset can
       be answered OKAY from a lite-side copy of ``CORE_READY`` that is one
       cycle old, and then start nothing.
     - medium
     - Every start answered OKAY ends in exactly one of ``DONE`` and
       ``ABORTED``. The register block sets ``ABORTED`` for a start that a
       core reset catches before the core takes it.
     - core_reset (a start at each lite edge around a reset)
   * - RV-3
     - The release-to-ready delay was stated at the moment a register's
       data is taken, which the ports do not show, so no bench could check
       it at the AXI4-Lite port.
     - medium
     - The Interface document states it at the ports, with the read and
       write latencies.
     - core_reset, registers
   * - RV-4
     - ``lite_rst_n`` sampled by a core flop straight from its pin would
       have 1.0 ns of input delay and the offset of ``lite_clk`` against
       it.
     - low
     - The RTL samples ``lite_rst_n`` only in ``lite_clk`` flops and passes
       their output to the core. The Integration note now gives both
       resets' budgets.
     - not run yet (``signoff`` timing)
   * - RV-5
     - A lite reset that overlaps a core reset clears the packet-open bits
       and the fill target, so the rest of a cut fill packet is written to
       the weights and a cut result packet gets no terminating beat.
     - low
     - No design change. The Interface document says that a reset of both
       domains forgets a cut packet, so the fill source and the result sink
       must be reset with the unit.
     - the Interface document (Core reset alone)
   * - RV-6
     - Read literally, "the next segment whose bitmap has not arrived" moves
       a cursor past a chunk as soon as the bitmap's bytes are in the
       buffer, and the window could drop it.
     - low
     - The cursor uses the next segment whose bitmap the decoder has not
       loaded, as the RTL does.
     - every product of the bench
   * - RV-7
     - The 380-cycle limit holds for the benchmark's fixed seed (364 cycles
       at the ports, 357 in the model), but with the one-item decoder 21 of
       seeds 0 to 999 (2.1%) exceed it at the ports, at worst 393 cycles
       (seed 36). The model puts 6 of the same seeds over 380.
     - low
     - No design change yet. The target is the fixed-seed workload, and the
       README says so. A decoder that takes a bitmap and the next weight in
       one cycle gives none of seeds 1 to 50 over 380 in the model.
     - workload (``FIGURE matvec_cycles``), ``scripts/throughput_sweep.py``
       on the RTL of ``e867b5c``, model report
   * - RV-8
     - SRAM origins 3.000 um above the core edge put their M4 pins 0.024 um
       off the top's M4 tracks.
     - low
     - The floorplan places the SRAMs on the track grid (origin y of
       3.456 um). The Specification's outline is re-derived from the
       six-lane tile.
     - the top's floorplan and global-route run
   * - RV-9
     - ``STREAM_ROWS`` smaller than the packed image leaves a lane unfinished
       and the unit busy, with no error.
     - low
     - The Interface document states it beside the padding rule.
     - the Interface document (Weight image)

Findings of the first layout runs
---------------------------------

The clock tree, routing and first sign-off runs of both levels (runs R06
to R12) raised the cases below. LR-2 and LR-6 changed the RTL before the
freeze, and LR-11 and LR-21 after it. The others are left to the layout and the
constraints.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - LR-1
     - The tile's chain inputs feed the tail registers directly and the
       chunk registers through the input select. The receiving registers
       are clocked about 50 ps after the tile's mean arrival, so the
       -70 ps input budget asks 120 ps of delay at FF, which the chunk
       path's setup slack cannot give. Hold misses by 33.7 ps at FF.
     - high
     - Fixed in the budget. Run R10 showed the cause in numbers: the
       kit's hold cell (HB4xp67) gives 37 to 45 ps at FF and about 117 ps
       at SS on the same load, 2.6 to 3 times, where the first budget
       assumed 1.5, and flat timing of that array met hold on every
       tile-to-tile hop by at least 70 ps at FF. The hold budget is now
       derived from the top's tree (Specification, Timing budgets at the
       tile ports): a window of at most 30 ps at the eight tile clock pins
       and a tenth of the latest pin arrival for derate, 58 ps in all,
       split -20 ps at the inputs and -30 ps at the outputs. The
       array-skew script checks both terms on the built array. Run R13
       signs the tile off (setup +11.9 ps at SS, hold +3.0 ps at FF). The
       port registers were not moved ahead of the mean arrival: they sit
       within -8.8 and +13.4 ps of it at FF, and each tile's own check
       carries that offset.
     - tile sign-off (slack), flat timing
   * - LR-2
     - ``core_rst_n`` enters the sequencer's start logic without a
       register, with the 500 ps input budget of the port. At global route
       it missed setup by 122.6 ps.
     - medium
     - Changed in the RTL without registering the input, which would move
       the edges that the Interface document states: the raw reset now
       gates only the start of the run (``start``), and the parameter
       registers of the sequencer and the columns load on ``start_load``,
       the same start without the reset. Their values count only once a
       product runs, and the next start loads them again, so no output
       changes; the benches, the reset-X run and the mutant draw were run
       again on the change. In run R11 the input no longer appears among
       the misses. Superseded by LR-21, which registers the input.
     - top sign-off (slack)
   * - LR-3
     - The north tiles' chains pass the south tiles' scan feedthroughs,
       whose delay the tile's view carries in every mode. At 1 GHz the
       chain ports' budgets leave those paths about 320 ps short.
     - low
     - The chain ports are false paths in the ``func`` mode, where
       ``scan_en`` is 0 (Specification, Scan). ``scan_shift`` times them.
     - top sign-off (exceptions, slack)
   * - LR-4
     - Extraction dropped the router's patches from the routed tile's
       database: 12,023 DRC markers where the router had none.
     - high
     - The route stage writes its database before extraction.
     - tile sign-off (routing, drc)
   * - LR-5
     - The clock tree stage hangs each SRAM's clock pin on the nearest
       leaf net of the register tree. In run R11 four of those nets lay
       below clock gates, so four SRAMs were clocked only while a feeder's
       or the collector's gate was open, and the gate-level runs failed.
     - high
     - The stage takes only leaf nets that reach the SRAM's own clock port
       through buffers, and stops when none is found.
     - top sign-off (equiv, gatesim)
   * - LR-6
     - ``result_tready`` reached the enable of the result register's
       clock gate through six gates. The gate's clock pin is 220 ps ahead
       of the mean arrival, and its enable check takes 72 ps, so the
       port's 450 ps budget left setup 42.7 ps short.
     - medium
     - Changed in the RTL: the gate opens whenever a beat or a termination
       waits, and the ready selects the register's input.
     - top sign-off (slack)
   * - LR-7
     - Chain 34 runs on ``lite_clk``, but the SDC timed its ports against
       ``core_clk``, which made an unbounded crossing into the lite chain.
     - low
     - The SDC times chain 34's ports against ``lite_clk``.
     - top sign-off (constrained)
   * - LR-8
     - The array's core-clock skew is 185.7 ps at SS. The top's own
       registers spread over 184.1 ps, and the tiles' mean arrivals over
       73 ps. In the top's own timing at SS (late arrivals), 4,672 of its
       5,070 registers sit behind clock gates and range from 430 ps (the
       weight feeder's words) to 626 ps (the collector's words of tile 0),
       while the 398 free registers lie between 471 and 597 ps.
     - high
     - The top's clock tree stage was written anew. The tree builder
       clocks the top's registers and clock gates only; the eight tile
       clock pins get an H-tree of their own from a second buffer at the
       port, the SRAM clock pins hang on register leaves behind buffers of
       their own, and delay cells balance every leaf, gated, free and tile
       alike, by its measured latency, with the tiles' own insertion (183
       ps at SS, 118 ps at FF) added to their pins. lite_clk is matched to
       the core mean the same way. On R12's placement the stage gave an
       array spread of 47 ps at SS and FF, a 3 ps window at the tile pins,
       13 ps of port-register skew and at most 42 ps of clock slew at TT.
       Run R14 builds the top with it.
     - ``make skew``
   * - LR-9
     - The plan counted about 25,000 cells a tile and 214,000 in all.
       Routed, the tile holds 37,522 cells (run R10) and the top 26,689 of
       its own (run R11), about 327,000 in all. The synthesized six-lane
       tile already holds 33,789, of which the lanes and their stream
       buffers are 21,574. The flow then adds 2,732 hold cells, 1,882
       repair buffers, 961 port buffers and 708 clock buffers.
     - medium
     - No design change, and the design is neither padded nor cut to the
       estimate. The Specification (Sizes, Cell count) gives the counts by
       unit and by kind in place of the estimate. The outline was sized
       from the synthesized tile with its scan flops, so the floorplan
       holds.
     - synthesis statistics and the cell counts of the placed and final
       databases (runs R10 to R12)
   * - LR-10
     - The tile is planned at 57% and reaches 57.7% placed and 63.4%
       routed (run R10), because hold cells, clock buffers and repair add
       5.7 points after placement. The strip is planned at 52% and reaches
       37.7% routed (run R11). Neither the cells nor the region that the
       figure counts were stated, so no figure could be held to its plan.
     - medium
     - The Specification (Floorplan, Utilization) states the cells, the
       region and the stages at which the figure is read, and derives the
       bound of 40.0% that the upright SRAMs set on the strip with the
       top's routed cells. The quarter turn is ruled out (SR-3) and the
       outline is frozen, so the strip's miss stays in signoff/pending at
       37.7% with that bound.
     - ``tile-check`` and ``top-check`` on the placed databases,
       ``tile-check_final`` and ``top-check_final`` in ``make signoff``
   * - LR-11
     - The top's stream ports fed logic as well as registers. In the top's
       trial build R12, ``fill_tvalid`` reached the address registers of
       both activation SRAMs through logic. Hold repair put a hold cell on
       the shared part of the input's net for another of its loads, and at
       global route the SRAM address path missed setup by 128.5 ps at SS.
       ``result_tready`` had missed setup in the same way in run R11,
       through logic to the result register's clock gate (LR-6), and after
       that fix it still reached the result register through its input
       select.
     - high
     - Changed in the RTL after the freeze (commit ``0fd403f``). A
       two-entry register slice sits at the fill port and at the result
       port, so every stream pin reaches registers only and a hold cell
       delays only its own branch from the pin to one register. The slices
       add one cycle of latency at each port, and a product takes one cycle
       more. The Interface document (Fill port, Result port) and the
       Specification (Throughput budget) state the new figures. The top
       gains 1,059 flops (6,239 in place of 5,180).
     - bench (15 of 15 at the top, 14 of 14 for the tile, 364 cycles),
       coverage (786 of 786 lines, 330 of 330 branches), the mutant draw
       (28 of 30, 20 of 20 in control logic), the four-state reset run,
       and the slack at the stream ports in the top's next build, R14

   * - LR-12
     - In run R11, 46 scan inputs of the south tiles saw up to 505 ps of
       slew at SS against 250 ps. The flow sets no mode, so its SDC timed
       the scan data at the 1 ns functional period. The wires to the far
       tiles missed setup there by 365 to 435 ps, and setup repair removed
       the buffers that placement had put on them, while nothing repaired
       slew after it. Sign-off never times those paths at 1 ns.
     - medium
     - In the flow's SDC the scan ports' maximum budgets move back by the
       difference between the shift and functional periods, as for
       ``scan_en``. Sign-off's modes read the same values as before. On
       R12's placement the worst scan pin then sees 186 ps at global
       route.
     - top sign-off (electrical), run R14
   * - LR-13
     - Runs R07 and R11 ended with one M4 spacing marker at activation
       SRAM 1's first read-data pin. The two activation SRAMs abutted, the
       pin lies 48 nm above SRAM 1's lower edge, and the kit keeps M4 72 nm
       from wide metal such as SRAM 0's obstruction, so no wire on that pin
       could be legal.
     - medium
     - The floorplan stacks SRAM 1 one M4 track (48 nm) above SRAM 0. A
       test of the two SRAMs alone gave 1 marker abutted and 0 with the
       gap. The route ECO stage, which reroutes only the nets that it
       touches and holds every other wire, now runs on the top.
     - top sign-off (routing), run R14
   * - LR-14
     - The top's power and static IR drop were never measured, because the
       workload failed on the final netlist of run R11 (LR-5).
     - medium
     - Measured by the sign-off command once the gate-level runs pass,
       with each tile copy carrying its own run's power and the SRAMs
       their 5 and 3 mW, fed at the bumps of the Integration document.
     - top sign-off (power, ir), run R14
   * - LR-15
     - Flat timing of run R11 missed hold at the top's inputs:
       ``core_rst_n`` by 23 to 25 ps at SS and ``fill_tvalid`` by 4.9 ps
       at FF. The flat run counts port budgets from the mean arrival over
       the whole array, which lay 53 ps ahead of the mean over the top's
       own registers that the top's own run uses.
     - medium
     - The balanced tree of LR-8 brings the tiles' and the top's registers
       to one mean, so that both runs count from nearly the same arrival,
       and the stream slices of LR-11 leave ``fill_tvalid`` a single
       register behind its pin.
     - ``make flat-timing``, run R14
   * - LR-16
     - In run R14 the placer put the port slices' 1,058 flops in the
       channels between the SRAMs' pin edges, beside the ports that they
       serve. The global router needed 35 extra passes and 713,000 um of
       wire (534,000 um before the slices), read-data nets of weight SRAM 2
       took five times their span, and setup at global route missed by
       159.2 ps.
     - high
     - A soft placement blockage keeps a 5 um corridor beside each SRAM's
       pin edge free of placed logic (Specification, SRAM placement). Run
       R15 then needed 16 extra passes and 558,000 um of wire, and ended
       global route at -20.4 ps of setup.
     - the global route's congestion report and timing, runs R14 and R15
   * - LR-17
     - The top's M8 and M9 mesh did not meet the bumps. In run R15 its
       lines lay 0.8 um off the bump centers, because the power grid
       script took a stripe's offset as its edge, and sign-off's drop
       analysis found no VDD wire under (25, 25). Run R16 centered them,
       and the analysis still found none: the grid starts each pair of
       lines with VSS, so VSS lay under the VDD bumps and VDD under the
       VSS bumps.
     - medium
     - The offset places the line's center, and the M8 and M9 stripes
       start with VDD, so every bump lands at the crossing of its own
       rail's lines (Specification, Power grid). A power stage run on
       R16's floorplan puts VDD's M9 lines at x = 25 + 50i um and VSS's at
       50 + 50i um. In run R17 the analysis found every bump on its
       rail's lines and measured the drop (LR-20).
     - top sign-off (ir), run R17
   * - LR-18
     - Routed, the top of run R15 broke the 250 ps slew limit on 131
       pins at SS and the 60 ps clock slew limit at TT on 77 register
       clock pins (worst 228 ps). The result collector's registers for
       tiles 3 and 7 stand in the channels on both sides of a weight SRAM
       (SRAM 5 for tile 3), and clock leaves and result-data nets that serve both
       sides were routed around the SRAMs' lower ends, one of them 120 um
       down and back on M2 and M3. The global route's repair had judged
       the estimated wires, and nothing repaired slew after the detailed
       route.
     - high
     - The route ECO stage repairs slew on the route's parasitics with a
       10% margin, and gives the registers of a slow clock leaf that lie
       across a macro from the leaf's driver (or else its farther half) a
       clock buffer of their own. On R15's routed database the stage split
       16 leaves. The placement itself still puts one word's registers on
       both sides of an SRAM. In run R16 the split leaves and the slew
       repair cut the misses to 10 clock pins (107 ps) and 46 signal pins,
       and the ECO's repairs broke setup and hold (runs/r16_top_grid_slew.rst).
       In run R17, with the ECO in three passes (LR-19), 41 to 53 signal
       pins and 4 clock pins were still slow: their nets run around the
       SRAMs' ends on M3, since the SRAMs block M1 to M4, and no driver of
       the kit is strong enough for such a detour. A route stage after the
       ECO (``9_route_layers``) now routes again, on M5 to M7 and with
       every other net held, each net whose loads see over 225 ps and each
       register clock leaf over 50 ps at SS or FF. On R17's last ECO
       database it took 10 signal nets from 257 to 434 ps down to 65 to
       129 ps, with no marker and setup at +13.9 ps. In run R18 it took
       11 signal nets and 3 clock leaves up, and sign-off found no signal
       pin over 250 ps (worst 223.9 ps) and clock slew of 46.5 ps at TT.
     - top sign-off (electrical, clocks), run R18
   * - LR-19
     - The paths from ``core_rst_n`` to the feeders' and sequencer's
       registers have the least setup margin at SS in every top build:
       -20.4 ps at global route and +0.7 ps at sign-off in run R15. The
       input fans out across the strip with a 500 ps budget counted from
       the mean clock arrival. In run R16 the route ECO's slew repair put a
       weak buffer on that net, and setup missed by 58.6 ps.
     - high
     - The route ECO runs in three passes, each from the previous pass's
       extracted SPEF, because the resizer reads a net that it makes as an
       ideal wire. Slow nets with one load get a strong repeater halfway
       along, the slew repair leaves out the two weakest buffers, and the
       last two passes repair setup by sizing alone. In run R17 the
       ``core_rst_n`` net got its repeater at the middle of its 174 um and
       the top met setup at SS. The input stayed unregistered until LR-21.
     - top sign-off (slack), run R17
   * - LR-20
     - The top's static drop in run R17 was 6.101% on VSS and 2.265% on
       VDD against 2%, worst at activation SRAM 0 near the die's lower-left
       corner. The VDD mesh starts 25 um from the die's edges and the VSS
       mesh 50 um from them, so the strip's lower-left corner reached its
       nearest VSS bump through M7 straps and 36 um of a single 1.6 um M8
       line, and the analysis fed each bump at one point of a 1.6 um line.
     - high
     - Each rail's M8 and M9 line is a bundle of five 1.6 um lines on a
       4 um pitch centred on its bumps, since the kit allows no M8 or M9
       line wider than 2 um, and the grid builder drops lines on a 3.2 um
       pitch without a message. Each bump is a 16 um pad over its bundle,
       and the analysis feeds nine points within the pad's central 8 um
       (Integration, Power), written by ``scripts/bump_sources.py``.
       In run R18 the drop fell to 1.068% on VDD and 3.094% (21.7 mV) on
       VSS, with the mesh and the feed model changed together (their
       shares were not measured apart), still worst at activation SRAM 0:
       the corner lies 50 um from the first VSS bump in both directions,
       and the SRAM's current climbed 17 um of M7 straps to the first VSS
       M8 line. A stage after routing (``9_power_eco``) now adds VSS lines
       on M8 along the die's lower edge and on M9 along its left edge, and
       one VSS line in each gap beside a VSS bundle, joined by the grid's
       own via arrays; only M8, M9, V7 and V8 change. Trials on R18's
       routed top with the command's ``power`` and ``ir`` checks read
       2.214% on VSS with the edge lines alone, 3.699% with the VSS bumps
       moved to the VDD bumps' rows (off the VSS M8 lines, the likely
       reason, not traced), and
       1.922% with the edge and gap lines (runs/r19_top_power.rst). Run
       R19 built that on R18's routed top.
     - top sign-off (ir), run R19
   * - LR-21
     - A rebuild of commit ``47131ae`` on a second machine of the same
       kind, which the project did not run itself, missed setup at SS by 5.9 ps, from ``core_rst_n`` to
       ``u_activation_feeder.words_read[3]`` (4 of 16,035 endpoints),
       where run R20 of the same commit met it by 5.9 ps. The input is the
       top's worst setup path in every build (R15 +0.7 ps, R16 -58.6, R18
       and R20 +5.9): one unregistered port with a 500 ps budget, fanned
       out 174 um across the strip through repeaters, so its margin is
       smaller than the spread between two builds.
     - high
     - Changed in the RTL after the freeze. ``core_rst_n`` now feeds one
       register at the pin (``core_rst_n_q``), and every unit reads that
       register, so the port's path ends at a single register and the
       fan-out has a whole cycle. Every core-reset latency at the ports
       grows by one edge (Interface, Clocks and resets; Specification,
       Core reset stretch). One register serves, because its fan-out
       needs 1 ns less its clock-to-output, not the 500 ps that the port
       leaves.
     - bench, coverage, mutant draw and reset-X run, run R21; top
       sign-off (slack) waits for a top built with it
   * - LR-22
     - The top built from RTL ``0d6951a`` (run R21) needed 47 extra passes
       of the global router and 759,559 um of wire, and the repair after
       it started at -853.2 ps. The placer had put 553 to 861 cells into
       each of the three 10 um channels between the backs of paired
       weight SRAMs, and the root nets of the result collector's twelve
       gated clocks for tile 3 had pins on both sides of weight SRAM 5.
       The SRAMs obstruct M1 to M4, so M6 is the only horizontal layer
       over them, and the stage held 15% of it back.
     - high
     - A soft placement blockage covers each channel between SRAM backs
       (Specification, SRAM placement), and the top's global route holds
       5% of M6 back, a layer with no pins on it. The same RTL's top then
       routed globally in 11 extra passes and 540,372 um, and read +2.6 ps
       of setup at SS after the stage's repair (release 1.0's build on
       this machine: 18 passes, 559,250 um, -20.0 ps).
     - the global route's congestion report and timing, run R22
       (runs/r22_top_route.rst)
   * - LR-23
     - Run R22's top failed the array skew: ``make skew`` read 109.0 ps
       at SS against 100 ps. Two causes add up. The route ECO's leaf
       split put a BUFx4 after the buffer of ten slow clock leaves, and
       the registers behind it came out up to 33 ps later than the rest
       (latest 498.3 ps). And the clock tree stage balances the tiles
       against the top's registers on estimated wires, while routed, the
       top's deep register tree comes out later than the tile branch:
       after the clock tree stage the top's registers had a mean of
       411.0 ps at SS and the tile clock pins 228.5 ps, on sign-off's
       parasitics 444.4 and 238.5 ps, so the tiles' earliest register lay
       34.5 ps before the top's earliest.
     - high
     - A clock ECO after the last reroute sets the threshold voltage of
       the tile branch's four levels of buffers, each of the 81 choices
       timed on the routed wires (Specification, Clock trees). A swap
       keeps every pin shape, so the route ECO now runs the level's clock
       script before it opens the global route for edits (a swap while it
       is open lost the nets' wires) and counts a cell whose routing and
       cut shapes are unchanged as swapped in place. On R22's routed top
       (run R23) it kept RVT at the root, LVT in the middle and at the
       sides, routed no net again, and ``make skew`` read 74.5 ps at SS
       and 70.6 ps at FF, the tiles now inside the top's span. A copy of
       the leaf's buffer for the far registers, fed from that buffer's
       input net, was tried first and dropped: the nets above the copies
       were routed again with their new far loads, and whole subtrees of
       the result collector came out at 505 to 537 ps. The BUFx4 split
       stays, and its 33 ps now bound the top's own span.
     - ``make skew`` and top sign-off, run R23 (runs/r23_clock_eco.rst)
   * - LR-24
     - Run R25's top, laid out again for FS-1 to FS-3, split 17 clock
       leaves of the result collector's tile 3 words in the route ECO's
       first pass, and its second pass split two of the new split nets
       again. One register (``g_tile[3].g_word[6].stored[13]``) then sat
       behind two BUFx4 in series, about 35 ps after every other split
       register, and the top's own registers spanned 419.1 to 530.3 ps at
       SS. The clock ECO could not reach below 111.2 ps of array skew.
     - high
     - A slow split net's far registers now move to the net that feeds
       the earlier split and get their own buffer there, so no register
       sits behind more than one split buffer. From R25's first pass,
       which came out byte for byte the same, run R26's top registers span
       419.1 to 490.0 ps and the clock ECO predicts 70.9 ps at SS and
       54.7 ps at FF. In the clean rebuild R27 the second pass moved one
       register of two split leaves each onto the leaf above; the top's
       registers span 407.1 to 471.0 ps and ``make skew`` reads 67.6 ps
       at SS.
     - ``make skew`` and top sign-off, runs R26 (runs/r25_fill_start.rst)
       and R27 (runs/r27_clean_rebuild.rst)
   * - LR-25
     - Run R25's top failed sign-off's routing check (a short, an
       end-of-line keep-out and a spacing marker on M2) and LVS on one
       net: ``fill_weight_data[20]`` over the scan flop
       ``u_fill.weight_data[82]``, which the first route ECO pass resized
       from SDFHx1 to SDFHx2 and moved a row up, under that net's wire.
       The ECO routes only the nets that it touched and holds the others
       as special wiring, and the router reports no marker between a held
       net and a cell, so no stage saw it.
     - high
     - ``flow/scripts/cell_shorts.py`` checks every signal net's M1 and M2
       wire against the shapes of the cells that the net does not connect
       to, within 17 nm, and the marker stage routes each net that it
       finds again. The stage fails if one remains on its output. It
       found exactly this net on R25's final database and on R26's, and
       none in the tile. In R27 it found one at the top
       (``fill_weight_data[18]``), routed it again and left none.
     - top sign-off (routing, lvs), runs R26 and R27

Faults of the fill and start path
---------------------------------

Three faults of the top's fill unit and sequencer were found after the
freeze, each with input that the Interface allows. All three changed the
RTL in ``rtl/top`` (fill unit, sequencer, registers and the stream slice),
and the top was laid out again with the tile's views as they were (runs
R25 and R26, LR-24 and LR-25).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Checked by
   * - FS-1
     - An activation packet of 64 beats from word 4, whose last beat wraps
       onto words 0 to 3, then a start whose handshakes come 0 to 4 core
       edges after the last beat's handshake. All 12 result beats carry
       the sums of the old words 0 to 3. Up to two beats can still wait in
       the port's register slice and one in the fill unit, each taking
       four cycles for its words, while the activation feeder reads words
       0 and 1 in the product's first cycles, and a read that meets a
       write returns the old word. A weight beat behind activation beats
       waits the same way.
     - high
     - The sequencer holds a start, with ``BUSY`` at 1, while the fill
       unit still holds beats for the weight image or the product's
       buffer. The fill unit reports them by memory from the slice's two
       entries and the words still to write. A start with nothing to wait
       for keeps its latency (Interface, Start).
     - bench ``fill_start``
   * - FS-2
     - A start decided at lite edge w, then the first beat of a new
       weight image offered at core edge w+1 or w+2. It is accepted and
       written under the running product, which reads a mix of two images
       and never ends. A packet to the product's buffer gives wrong sums.
       The hold read the sequencer's in-use flags, which rise only once
       the core has taken the start, about two core cycles after the
       decision.
     - high
     - The in-use flags also follow the lite domain's decision
       (``start_accept``) and its start pulse, with ``ACT_SELECT`` as the
       start copies it. The port's ready therefore falls at the core edge
       before the write response (Interface, Fill port).
     - bench ``fill_start``; ``core_reset`` checks the ready's rise
       against the hold
   * - FS-3
     - A first beat that waits behind a running product took
       ``FILL_TARGET`` and ``FILL_ADDR`` as they stood when it was finally
       accepted. A write of ``FILL_TARGET`` while it waited sent it to the
       new target at once, under the product, and a lite reset while it
       waited sent it to the weight image at row 0.
     - high
     - The fill unit keeps the copy of both registers taken at the edge
       that first saw the first beat while that beat waits, through a lite
       reset too, and decides the hold from the copy.
     - bench ``fill_start``
