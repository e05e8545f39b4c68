Specification
=============

The sparse vector unit multiplies a bitmap-compressed INT8 weight matrix by
two INT8 token vectors of up to 1,024 columns and returns two exact INT32
sums for every row. It is built from eight copies of one hardened lane tile
(``svu_tile``) and a top level (``svu_top``) that holds the feeders, the
eight SRAMs and the ports. The kit is ASAP7 and the core clock runs at
1.0 GHz. You find what is seen at the ports and in the registers in the
Interface document, which this document does not repeat.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - lanes per tile (``LANES``)
     - 6
   * - rows in a product
     - ``8*LANES`` = 48
   * - owner of matrix row ``8l + t``
     - lane l of tile t
   * - columns in a product
     - 32 to 1,024, a multiple of 32
   * - peak rate
     - 96 multiply-accumulates a cycle (48 lanes, two tokens)
   * - weight SRAMs
     - six ``fakeram_256x128``, one image row of 768 bits at one address
   * - activation SRAMs
     - two ``fakeram_256x64``, one buffer of two tokens by 1,024 columns each
   * - cells, routed
     - 37,522 a tile and 26,689 in the top, about 327,000 in all (see Cell
       count)

Every sum is exact, because the largest magnitude is ``1024 * 128 * 128 =
2**24``, well inside INT32.

Cell count
~~~~~~~~~~

The plan counted about 25,000 cells a tile and 14,000 in the top, 214,000
in all. The built design holds about 327,000: eight routed tiles of 37,522
cells (run R10) and 26,689 cells of the top's own (run R11), 53% more than
planned. Taps, end caps and fill are not counted.

The tile is synthesized hierarchically, so each unit can be counted. The
figures below are those of run R10's synthesis, before the scan flops are
swapped in. The swap keeps the count and raises the area to 4,792 um\
:sup:`2`.

.. list-table:: Synthesized tile by unit (run R10)
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Area (um\ :sup:`2`)
   * - six lanes, each with its two multipliers (``g_lane[*].u_lane``)
     - 13,066
     - 1,476
     - 1,629
   * - six stream buffers (``u_weight_input.g_lane[*].u_buffer``)
     - 8,508
     - 1,104
     - 1,099
   * - weight input, with the FIFO and credits (``u_weight_input``)
     - 3,506
     - 1,273
     - 579
   * - butterfly (``u_butterfly``)
     - 3,400
     - 96
     - 348
   * - chain (``u_chain``)
     - 1,496
     - 404
     - 205
   * - scheduler (``u_scheduler``)
     - 1,350
     - 142
     - 168
   * - window (``u_window``)
     - 1,119
     - 523
     - 184
   * - result drain (``u_result_drain``)
     - 698
     - 40
     - 79
   * - weight and result feedthroughs (``u_weight_feedthrough``,
       ``u_result_feedthrough``)
     - 524
     - 260
     - 92
   * - control, credit and reset registers (``svu_tile`` itself)
     - 122
     - 42
     - 18
   * - total
     - 33,789
     - 5,360
     - 4,401

Placement and the clock tree stage change the count by kind. The counts
below come from the tile's placed and final databases.

.. list-table:: Tile cells by kind (run R10)
   :header-rows: 1

   * - Kind
     - Synthesized
     - Placed
     - Routed
   * - flops
     - 5,360
     - 5,360
     - 5,360
   * - clock gates
     - 37
     - 37
     - 37
   * - logic, with the buffers and inverters of synthesis
     - 28,392
     - 25,842
     - 25,842
   * - port buffers
     - 0
     - 964
     - 961
   * - repair buffers
     - 0
     - 1,757
     - 1,882
   * - hold cells (2,659 ``HB4xp67`` and 73 buffers)
     - 0
     - 0
     - 2,732
   * - clock tree buffers
     - 0
     - 0
     - 708
   * - total
     - 33,789
     - 33,960
     - 37,522
   * - taps and end caps, not in the total
     - 0
     - 1,161
     - 1,161

The top is synthesized flat, so only its flops can be told apart by unit.
Of its 5,180 flops, the result collector holds 3,378, the weight feeder
819, the activation feeder 346, the fill unit 295, the sequencer 169, the
register block 110, the SRAM ports 50 and the reset stretch 13.

.. list-table:: Top's own cells by kind (synthesized and placed in run R12,
   routed in run R11)
   :header-rows: 1

   * - Kind
     - Synthesized
     - Placed
     - Routed
   * - flops
     - 5,180
     - 5,180
     - 5,180
   * - clock gates
     - 109
     - 109
     - 109
   * - logic, with the buffers and inverters of synthesis
     - 11,444
     - 10,140
     - 9,875
   * - tie cells
     - 2
     - 1,602
     - 1,602
   * - port buffers
     - 0
     - 631
     - 630
   * - repair buffers
     - 0
     - 3,354
     - 3,205
   * - hold cells (5,086 ``HB4xp67`` and 54 buffers)
     - 0
     - 0
     - 5,140
   * - clock tree buffers, with the delay buffers of ``lite_clk``
     - 0
     - 0
     - 948
   * - total
     - 16,735
     - 21,016
     - 26,689
   * - taps and end caps, not in the total
     - 0
     - 14,015
     - 14,015

The design departs from the estimate in these places:

* The synthesized six-lane tile already holds 33,789 cells, 35% above the
  plan for eight lanes. Lanes and stream buffers make up 64% of it. A
  stream buffer (1,418 cells with its clock gate) is two thirds the size
  of a lane (2,178), because it reads four bytes from any of its 16 byte
  positions, a 16-to-1 selection for each of its 32 output bits.
* The kit's flops have a QN output only, so 2,673 of the tile's 3,949
  inverters sit directly on a flop output.
* The flow removes 2,553 of the 2,706 buffers of synthesis before
  placement, and then adds 6,283 cells to the tile: port buffers, repair buffers, hold
  cells and clock buffers. Hold cells alone are 7% of the routed tile, and
  777 of them sit directly behind its input pins, where the input budget
  of run R10 asked for delay (Design review, LR-1).
* The top holds 16,735 cells after synthesis, 20% above the plan. The
  result collector's FIFOs of 12 words of 32 bits for each tile are 3,072
  of its flops. Placement adds 1,602 tie cells, 1,597 of them one for each
  tied tile input (see Tile pins), and hold repair adds 5,140 hold cells.

Tile
----

Lane l of tile t owns matrix row ``8l + t``. Tiles are numbered along the
activation chain (see Floorplan). The tile contains these units, listed in
order of design risk:

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - scheduler
     - conflict matrix (stage S1), pick, switch settings and queue advance
       (stage S2)
   * - butterfly
     - 32 inputs to 6 outputs, five stages of 2:1 nodes with broadcast, 16
       bits (two tokens) a path
   * - lanes
     - stream decoder, lookahead queue of four (column, value) entries, two
       8x8 signed multipliers, two INT32 accumulators in 16-bit halves
   * - window
     - four chunk slots of 128 bits, the base chunk index and the drop rule
   * - weight input
     - port register, weight FIFO of 12 words of 96 bits, credit return, a
       stream buffer of 128 bits for each lane
   * - chain
     - two-entry skid buffer at the input, output register, forward path
   * - result drain
     - ``2*LANES`` words of 32 bits a product
   * - feedthroughs
     - registered weight, credit, control, result and reset paths for the
       tile above, and wired scan paths

Weight input and stream buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A weight word of 96 bits carries one 16-bit slot for every lane. The tile
writes each arriving word into its FIFO. It pops the FIFO when every lane's
stream buffer has room for 16 more bits and the product still has words to
pop. It pops exactly ``control_rows`` words in a product and returns one
credit for every word popped. Each lane's stream buffer holds 128 bits (16
bytes).

For each segment of 32 columns, a lane's byte stream holds a 4-byte
little-endian bitmap and then one byte for each set bit, in column order.
The lane's stream decoder reads it in that order. A zero byte where a weight is expected is
padding. The decoder skips it and consumes no bitmap bit. Decoded (column,
value) entries go into the lane's lookahead queue.

The decoder takes one item a cycle: a whole 4-byte bitmap, one weight byte
or one padding byte. A bitmap is loaded in one cycle from the first four
bytes of the stream buffer, so a segment costs one decode cycle more than
it has weights. The queue hides that cycle only when it already holds an
entry, which happens when the lane was held up earlier by a conflict or the
window. The critical lane of the benchmark decodes 16 bitmaps and loses 15
cycles with an empty queue, where a decoder that also takes the first
weight in the bitmap cycle loses one. That decoder would give 350 cycles
instead of 357 (see Throughput budget), at the cost of a second byte path
and a two-item step in every lane.

A decoder of one byte a cycle would spend four cycles on every bitmap and
break the throughput budget. The weight stream supplies 2 bytes a cycle to
every lane, so the supply itself is not the limit. Padding bytes cost a
decode cycle each. The packer puts padding into the lanes that run ahead,
which have cycles to spare.

Because every lane receives the same number of slots per image row, a
sparse lane runs ahead of a dense one in columns. With the window and the
shared pop, an unbounded lead deadlocks the array. The packer therefore pads
the lanes, and the rule that it follows is tighter than a bound on the
lead alone, because lanes that wait at the edge of the window also hold up
the shared pop and starve the densest lane.

The rule is stated on byte positions of the lane streams. The cursor of a
lane at its byte p is the column of the weight for a weight byte, the
column of the next weight for a padding byte, ``32*s`` for a bitmap byte of
segment s, and infinite past the end of the stream. Let ``m(p)`` be the
smallest cursor over all 48 lanes at byte p. Every weight byte at byte q,
for column c, must satisfy ``c/8 <= m(q + L)/8 + D`` (integer division).
The packer uses ``L = 0`` and ``D = 2``, and falls back to ``L = 16`` and
``D = 3`` for an image that would overflow 512 bytes otherwise. It inserts
each padding byte just before the weight that would break the rule, never
before a bitmap.

Any ``L`` up to 16 with ``D`` up to 3 cannot deadlock. A lane that is
blocked with a full buffer and a full queue holds an entry at least 19
bytes behind the slowest lane, which the window can still serve, and the
same holds between tiles through the credits. The performance model
confirms it: the unpadded image of DR-1 stops making progress, and every
padded image completes. The looser rule ``L = 16``, ``D = 3`` alone gives
424 cycles on the benchmark, with 28.5% stalls on the critical lane.

The credit loop of a north-row tile is about 13 cycles long (SRAM read,
feeder register, two feedthrough stages, pin register and FIFO up, the
credit register, two feedthrough stages and the counter down). Twelve
credits sustain 12/13 = 0.92 words a cycle. The densest lane of the
benchmark needs about 338 bytes (274 weights and 16 bitmaps of 4 bytes) in
at least 274 cycles. That is at most 1.23 of the 2 bytes that a word
brings, or 0.62 words a cycle.

Window
~~~~~~

A chunk holds columns ``8k`` to ``8k+7`` of both tokens. The window holds
chunks ``base`` to ``base+3`` as far as they have arrived, chunk k in slot
``k mod 4``. Column c therefore sits at butterfly input ``c mod 32``. A
queue entry is eligible when its chunk ``c/8`` is in the window.

Each lane publishes a column cursor, taken from the first of these that
exists:

#. the column of its oldest queued entry
#. the column of its next nonzero not yet decoded, known from the current
   bitmap
#. the first column of the next segment whose bitmap the decoder has not
   loaded (column 0 before the first bitmap)

A lane that has decoded all ``control_segments`` segments and has an empty
queue has no cursor. The window drops chunk ``base`` when the chunk has
arrived and every cursor is at least ``8*(base+1)``, at most one chunk a
cycle. The window counts the chunks it holds from ``base`` on, so a chunk
that a tile's lanes have all passed before it arrives is written, dropped
in a later cycle, and never taken for another chunk. This rule keeps a chunk
that a lane has not decoded a request for yet, for example while its queue
waits for the next bitmap. One drop a cycle keeps pace with the chain,
which delivers at most one chunk a cycle. Each cursor is compared for
equality with the base chunk only, which is enough because a cursor never
falls behind the base.

Granted requests need no record. S2 removes a picked entry from its queue
at the end of the pick cycle, so during that cycle the entry is still the
lane's oldest and holds the lane's cursor in its chunk. The butterfly reads
the window in the next cycle, and a drop decided in that cycle takes effect
only at its end. A slot is written only when it holds no chunk, so the read
always finds its chunk in place.

Butterfly
~~~~~~~~~

The butterfly takes the 32 window inputs of 16 bits (the token 0 and token
1 bytes of one column) to lane rows 0 to 5. Stage k (k = 0 to 4) exchanges
positions that differ in bit k. A request from lane row r for column c
starts at position ``c mod 32``, and stage k replaces bit k of its position
by bit k of r. After stage k the position is ``(r & m) | (c & ~m)`` with
``m = (2 << k) - 1``, all taken modulo 32.

The switch setting of the node that carries the request at stage k is bit k
of c XOR bit k of r. The settings are thus computed on the fly from the
column indices, as in the parallel interleavers of Parallel access by
butterfly networks for any degree permutation polynomial and ARP
interleavers (Introduction). Unlike those interleavers, the requests here
depend on the data, so they are not contention-free by construction (see
High Speed QPP Generator with Optimized Parallel Architecture for 4G LTE-A
System, section 2), and the scheduler resolves the conflicts.

Two requests in different lanes conflict when they need one node output
for different columns. Requests for the same column share nodes, which is
a broadcast, and never conflict. Every row is below 8, so after stage 2
the positions of two different rows differ in one of bits 0 to 2, and a
conflict can happen only in stages 0 and 1. From stage 2 on, a node carries
at most the one lane whose row equals the low three bits of its position,
and its setting comes straight from that lane's column. For requests (r1,
c1) and (r2, c2), with columns taken modulo 32, the rule is:

.. code-block:: text

   conflict = c1 != c2 and
              ( (r1 ^ r2) & 1 == 0 and c1 >> 1 == c2 >> 1
             or (r1 ^ r2) & 3 == 0 and c1 >> 2 == c2 >> 2 )

The first term is stage 0 (lanes of equal parity asking for the two
columns of one pair) and the second is stage 1 (lanes 0 and 4, or 1 and 5,
asking for two columns of one group of four).

Scheduler
~~~~~~~~~

The loop from queue state to queue advance is two register stages.

S1 reads the queues and the window. For every lane it registers two
candidates, the queue head and the entry behind it, each with its
eligibility, and for every pair of candidates in different lanes whether
they conflict.

S2 takes one effective candidate for each lane. That is the entry behind
the head if S2 picked this lane's head in the previous cycle (S1's view is
one cycle old), else the head. S2 then picks at most one candidate per lane
so that no two picks conflict. It makes a greedy pass with rotating
priority. A pointer starts at lane 0 in the first cycle of every product
and advances by one lane every cycle. The lanes are taken in order from the
pointer, and each lane takes its effective candidate if it is eligible and
conflicts with no pick already made in this cycle. S2 works out the pass
for all six pointer positions in parallel and selects one with the pointer.
It registers the picks and switch settings and removes the picked entries
from the queues. A lane with an eligible entry therefore waits at most six
cycles, and a lane can issue every cycle.

After S2 a nonzero passes the butterfly and the two multipliers, one
register stage each, while its weight is recoded into Booth digits beside
the butterfly. Each accumulator then takes two cycles. The low 16 bits add
the product in the first, and the high 16 bits add the product's sign and
the low half's carry in the second, so no adder in the loop is wider than
16 bits. The sums are exact, with no rounding or saturation, once the high
half has added. A lane is therefore idle five cycles after its last pick,
and the drain starts one cycle later than it would with a single-cycle
accumulator.

Chain
~~~~~

A tile takes chunks from ``chain_west_`` or ``chain_south_``, whichever is
valid, and drives each chunk on ``chain_east_`` and ``chain_north_``
together. A received chunk is written into the window and into the output
register in the same cycle, so each tile adds two cycles to the chain (its
input and output registers) and a chunk reaches the next tile's input
register one cycle after it leaves the output register. A chunk is accepted
only when the window has a free slot and the output register is free or
advancing. The output register advances only when both readies are high.

The receiver drives its ready from a register, and the sender takes
``chain_east_ready`` and ``chain_north_ready`` into the advance of its
output register without a pin register. A chunk moves in exactly the
cycles in which valid and that registered ready are both high, so no chunk
is in flight when ready falls, and the receiver counts no grants. The
ready is computed from the next cycle's skid count, and the second skid
entry lets the chain move one chunk a cycle in spite of that register. The
chain needs a chunk every 4.9 cycles on average, because the densest lane
of the benchmark moves through 512 columns in about 314 cycles.

A tile holds its input ready low while it has no product. It receives and
forwards all ``4*control_segments`` chunks of a product, even after its
lanes have finished.

Result drain
~~~~~~~~~~~~

A tile drains its results once every lane has finished (all segments
decoded, queue empty, pipeline drained), every chunk of the product has
arrived and all ``control_rows`` words have been popped. It then sends
``2*LANES`` words on consecutive cycles, with no back-pressure. Word w is
token ``w / LANES`` of lane ``w mod LANES``. The top's collector then builds
result beat b from word b of every tile.

Feedthroughs
~~~~~~~~~~~~

The weight words, credits, control and result words of the tile above, and
its reset, cross the tile in exactly two register stages, one at the input
pin and one at the output pin. This is within the three cycles allowed. The
scan feedthroughs (``scan_en`` and the four chains of the tile above) are
plain wires. The tile places each feedthrough's input pin under its output
pin, so a crossing is about one tile height of wire.

Reset
~~~~~

The tile registers ``core_rst_n`` once at its pin and uses it as a
synchronous active-low reset. There is no asynchronous reset. Control state
is reset. Datapath registers that are always written before they are read
have no reset.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Contents
   * - register block
     - AXI4-Lite slave on ``lite_clk`` with the registers of the Interface
       document
   * - fill unit
     - writes 256-bit beats into two weight SRAMs at a time (three beats an
       image row), or four 64-bit words into one activation SRAM (one beat
       in four cycles), with the packet-open bit, and tells the sequencer
       which memories it still has beats for
   * - weight feeder
     - reads all six weight SRAMs at one address when all eight credit
       counters are above zero, and sends 96 bits to each tile
   * - activation feeder
     - reads words ``2k`` and ``2k+1`` of the selected buffer and sends
       chunk k to S0, one chunk in two cycles at most
   * - result collector
     - a FIFO of 12 words for each tile, one 256-bit beat a cycle from word
       b of every tile, ``result_tlast`` on beat 11, the packet-open bit
   * - sequencer
     - parameter copies, start (held while the fill unit has beats for the
       product's memories), done, the reset stretch and the core-ready
       flag, in the core domain
   * - wrappers
     - ``svu_sram_256x128``, ``svu_sram_256x64`` and ``svu_clock_gate``

Weight SRAM i holds bits ``128i`` to ``128i+127`` of every image row, and a
fill beat writes SRAMs ``2(k mod 3)`` and ``2(k mod 3)+1``. Tile t's word
lies in bits ``96t`` to ``96t+95``, so each SRAM feeds two tiles:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Image bits
     - Feeds
   * - 0
     - 0 to 127
     - t0 (96 bits), t1 (32)
   * - 1
     - 128 to 255
     - t1 (64), t2 (64)
   * - 2
     - 256 to 383
     - t2 (32), t3 (96)
   * - 3
     - 384 to 511
     - t4 (96), t5 (32)
   * - 4
     - 512 to 639
     - t5 (64), t6 (64)
   * - 5
     - 640 to 767
     - t6 (32), t7 (96)

The kit's simulation model of the fakeram ORs each write into the old word,
so the wrappers carry the project's own model of the macro. The fakeram
Liberty is typical only. Its instances carry a 10% derate, and every figure
that depends on it is an estimate.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Reaches
   * - ``core_clk``
     - 1.0 ns
     - the tiles, the feeders, the fill unit, the collector, the sequencer
   * - ``lite_clk``
     - 2.0 ns
     - the register block

``lite_clk`` is divided from ``core_clk`` outside the unit and enters on its
own port. Its rising edges follow every other ``core_clk`` rising edge by 0
to 100 ps at the ports. The SDC gives ``lite_clk`` a source latency of 0 ps
early and 100 ps late, so that every crossing path is closed over the whole
range. No path between the clocks is false or multicycle. The ``lite_clk``
tree is built to the insertion delay of the ``core_clk`` tree at the
crossing registers. The tiles see only ``core_clk``.

.. list-table:: Crossing paths (30 ps setup and 8 ps hold uncertainty)
   :header-rows: 1

   * - Path
     - Check
     - Worst offset
     - Window
   * - core to lite
     - setup
     - 0 ps
     - 1,000 - 30 = 970 ps
   * - core to lite
     - hold
     - 100 ps
     - the path must take at least 100 + 8 = 108 ps plus the hold time
   * - lite to core
     - setup
     - 100 ps
     - 1,000 - 100 - 30 = 870 ps
   * - lite to core
     - hold
     - 0 ps
     - 8 ps plus the hold time

An event that crosses from the core domain to the lite domain (done,
aborted) sets a sticky status bit, which holds until software clears
it. A strobe from the lite domain (start) is turned into a single core-cycle
pulse by a rising-edge detector in the core domain, so a product starts
exactly once. The register block reads the core-ready flag, a register of
the reset unit, and busy from core state directly, over timed core to lite
paths.

Core reset stretch
~~~~~~~~~~~~~~~~~~

The top registers ``core_rst_n`` at its pin, in one register that every
unit reads, and stretches that register's output. The pin register keeps
the port's path to a single register, since the input's budget leaves half
a cycle and the units lie across the strip (Design review, LR-21); it adds
one cycle to every reset latency at the ports. A south-row tile sees
the stretched reset one cycle later (its pin register), and a north-row
tile three cycles later (the two feedthrough stages and its pin register).
If the top holds its reset for L cycles, the top, every tile and every
feedthrough stage are in reset together for L - 3 cycles. The Interface
document asks for at least 12, so the top must hold its reset for at least
15 cycles after the last cycle in which its pin register's output is
low. Twelve
cycles are twice the longest registered path between the top and a
north-row tile and back (three stages each way), so no credit, weight word
or result word sent before the reset arrives after it.

The sequencer raises the core-ready flag only after the reset has been
released in every tile, and the feeders stay idle until then. The top
takes the release of ``core_rst_n`` into its pin register at edge 0,
registers it again in the reset unit at edge 1 and counts from the next
edge. The south row's pin registers take the release at edge 18 and the
north row's at edge 20. The flag rises at edge 26, six cycles later as
margin, and ``fill_tready`` follows at edge 27. ``STATUS.CORE_READY`` is
seen from the first ``lite_clk`` edge after edge 26 or 27. This delay is the only trace of
the stretch at the ports, so the Interface document states it exactly and
the testbench checks it after every release.

Packet-open bits
~~~~~~~~~~~~~~~~

The fill unit and the result collector each keep one bit that records an
open packet. These two bits are reset only when both resets are asserted
together (``lite_rst_n`` is registered into the core domain for this, as a
timed path). A core reset alone keeps them. After such a reset the fill
unit discards every beat up to and including the next ``fill_tlast``, and
the collector sends one terminating beat of zeros with ``result_tlast``
high, as the Interface document states.

Throughput budget
-----------------

The workload is the 48 x 512 matrix with each entry nonzero with
probability one half, drawn from a fixed seed, times two random vectors,
with the weights and vectors loaded and ``result_tready`` high. The
testbench counts core cycles from the handshake of the start write on
AXI4-Lite to the handshake of the last result beat, both counted, and
reports the slowest product as ``FIGURE matvec_cycles``. It must be at most
380.

A row holds 256 nonzeros on average, with a standard deviation of
``sqrt(512/4) = 11.3``. The densest of 48 rows holds about 281 (268 to 299
over 1,000 seeds), and the lane that owns it sets the length of the product.

.. list-table::
   :header-rows: 1

   * - Part
     - Cycles
   * - densest row, one nonzero a cycle
     - 281
   * - start into the core domain (lite register, edge detector)
     - 3
   * - first entry (parameter copy, SRAM read, feeder and pin registers,
       FIFO, two words for the first bitmap, bitmap decode, weight decode,
       queue)
     - 10
   * - chain fill to t7, two cycles a tile
     - 16
   * - segment bitmaps, one decode cycle each
     - 16
   * - conflict, window and weight-coupling stalls of the critical lane, 10%
       of the densest row
     - 28
   * - last issue to last beat (four pipeline stages, finish, 12 words,
       feedthrough, top register, FIFO, beat register, port slice)
     - 23
   * - total
     - 377

The table is an estimate and not a bound. The first entry and the chain
fill overlap in part, and the queue hides a bitmap now and then, but the
critical lane's conflict and window stalls are not held to 10% of its row.
At the ports, 21 of the benchmark matrices of seeds 0 to 999 (2.1%) take
more than 380 cycles, and the slowest, seed 36, takes 393. These figures
come from ``scripts/throughput_sweep.py``, which runs the testbench's
workload test on each seed's matrix, with the RTL of commit ``e867b5c``
and again, with the same figure for every seed, with the RTL of run R25.
The performance model puts 6 of the same 1,000 seeds over 380 cycles. On
one seed the ports count from 13 fewer to 19 more cycles than the model,
and 6 more at the median.

The performance model (``python3 -m model.report``) gives 357 cycles for
the benchmark at seed 2024, whose densest row holds 274 nonzeros. It leaves
out the cycle of the result port's register slice. The critical lane stalls
for 40 cycles (12.7% of its issue span): 16 on conflicts, 9 on the window
and 15 with an empty queue. The conflict and window stalls stay within the
10% of the budget. Over seeds 1 to 50 the model gives 352 to 387 cycles
with a median of 361.5. One seed exceeds 380 (seed 36, 387 cycles, whose
densest row holds 291 nonzeros and whose critical lane stalls for 13.4% of
its span). These figures are for the tile's decoder of one item a cycle. A
32-byte stream buffer gains nothing on the benchmark.

.. list-table:: Decoder rate against throughput (performance model)
   :header-rows: 1

   * - Decoder
     - Benchmark cycles
     - 50 seeds, median
     - 50 seeds over 380
   * - one byte a cycle
     - 394
     - 402
     - 50
   * - whole bitmap in one cycle, one item a cycle (built)
     - 357
     - 361.5
     - 1
   * - bitmap and the first weight in one cycle
     - 350
     - 351
     - 0
   * - two bytes a cycle
     - 349
     - 355.5
     - 0

Floorplan
---------

The RTL is frozen at commit ``c60cf16``, and the outline with it. The
Outline document holds the die and core boxes of both levels, the tiles'
and SRAMs' placement and the south-edge pin order, read from the routed
layouts of runs R10 and R11, and they equal those of the placement run
recorded in ``runs/r04_placement.rst``. An RTL change after the freeze
needs a reason from a report, a review or a failing test.

Top strip
~~~~~~~~~

ASAP7 is a FinFET process, so the SRAMs stand upright (R0, R180, MX or
MY), and no quarter turn is allowed. Upright, the ``fakeram_256x128`` is
16.72 um wide and 84 um tall, and the ``fakeram_256x64`` is 16.72 um by
42 um, so the two activation SRAMs stack in one 84 um column. The strip is
90 um tall: 84 um of SRAM and 3 um above and below for the supply
connections and the routing along the macros. The upright macro's M4
supply rails run east to west, so the top's vertical M5 straps cross them.

Outline
~~~~~~~

The tile's core holds its cells, with the scan flops swapped in, at 57%
and a height near 0.95 of its width, inside a margin of 1.08 um. The die
width is an odd multiple of 0.216 um, so both a pin at x and its mirror at
``W - x`` lie on the 48 nm M5 tracks and the core is a whole number of
54 nm sites. The top's die is the strip, two rows of four tiles, three
channels between the columns and one between the rows, and a frame of half
a channel on the west, east and north edges.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Reason
   * - tile die W by H
     - 96.120 um by 91.530 um
     - 4,792 um\ :sup:`2` of cells with scan flops at 57%, ratio 1.05:1
   * - channel between columns
     - 9.72 um
     - below 10 um, column pitch 105.84 um
   * - channel between rows
     - 9.99 um
     - below 10 um, on the 54 nm grid
   * - strip height
     - 90.288 um
     - upright SRAMs (84 um) and their supply and routing margin
   * - die
     - 424.008 um by 288.522 um
     - ratio 1.47:1

.. list-table:: Tile placement (origin is the lower left corner)
   :header-rows: 1

   * - Tile
     - Chain index
     - Origin (um)
     - Orientation
   * - S0
     - t0
     - 5.184, 90.288
     - R0
   * - S1
     - t1
     - 111.024, 90.288
     - R0
   * - S2
     - t2
     - 216.864, 90.288
     - R0
   * - S3
     - t3
     - 322.704, 90.288
     - R0
   * - N3
     - t4
     - 322.704, 191.808
     - MY
   * - N2
     - t5
     - 216.864, 191.808
     - MY
   * - N1
     - t6
     - 111.024, 191.808
     - MY
   * - N0
     - t7
     - 5.184, 191.808
     - MY

Every connection between neighbouring tiles, 1,542 nets in all, runs pin
to pin at the same coordinate across its channel. The die keeps near 3:2
but is larger than first planned, because the six-lane tile with scan
flops needs 8,798 um\ :sup:`2` at 57%, against 7,482 um\ :sup:`2` for the
planned tile of 25,000 cells.

Utilization
~~~~~~~~~~~

Utilization is measured by ``flow/scripts/check_floorplan.tcl``. It is the
area of every cell in the database, except fill and antenna diodes, over
the area of the region below. Taps and end caps count. The SRAMs count as
used area and are not taken out of the region. The tiles are left out of
the top's figure, so the command's own figure, which counts them, differs.

.. list-table::
   :header-rows: 1

   * - Level
     - Region
   * - ``svu_tile``
     - the core, 93.96 um by 89.37 um (8,397 um\ :sup:`2`)
   * - ``svu_top``
     - the strip, the core's width of 421.848 um by 89.208 um from the
       core's lower edge to the south row of tiles (37,632 um\ :sup:`2`)

Every cell of the top counts, including the taps in the channels and the
tie cells at the north tiles' inputs, which lie outside the strip. In run
R11 these came to 274 um\ :sup:`2`, or 0.7 points.

The check reads the placed database in ``make check-floorplan``, the
globally placed one in CI and the final one in ``make signoff``. It fails
when a level's figure is more than one point under the planned figure.
The planned figure sizes the tile's core from the synthesized cells with
their scan flops (see Outline), so the placed figure starts near it, and
the clock tree stage adds cells after that.

.. list-table:: Utilization against the plan
   :header-rows: 1

   * - Level
     - Planned
     - Placed
     - Routed
   * - tile (run R10)
     - 57%
     - 57.7%
     - 63.4%
   * - top strip (placed in run R12, routed in run R11)
     - 52%
     - 35.7%
     - 37.7%

With the hop budget of the Timing budgets section, run R13's tile is
57.7% placed and 63.0% routed, 0.4 points below run R10's routed figure,
because the chain inputs need fewer hold cells.

.. list-table:: Growth after placement, in points
   :header-rows: 1

   * - Cells added
     - Tile, placed to routed (run R10)
     - Top strip, placed to global route (run R12)
   * - hold cells
     - 3.3 (2,732 cells, 279 um\ :sup:`2`)
     - 1.4 (5,096 cells, 518 um\ :sup:`2`)
   * - clock tree buffers
     - 1.9 (708 cells, 162 um\ :sup:`2`)
     - 0.6 (947 cells, 237 um\ :sup:`2`)
   * - repair buffers, net
     - 0.4 (125 cells, 34 um\ :sup:`2`)
     - 0.1 (124 cells, 39 um\ :sup:`2`)
   * - total
     - 5.7
     - 2.1

The upright SRAMs bound the strip's figure. They are 84 um tall, so no
strip can be lower than that, and the strip's width is that of the tile
array, fixed with the outline. The eight SRAMs take 9,831 um\ :sup:`2`
and the top's routed cells 4,358 um\ :sup:`2` with taps (run R11). A
strip exactly as tall as the SRAMs, 421.848 um by 84 um, would be filled
to (9,831 + 4,358) / 35,435 = 40.0%. The strip as built, with 89.208 um
of core height for the SRAMs and their supply and routing margin, holds
37.7%. Reaching 52% with these cells would take a strip 64.7 um tall,
19 um less than the SRAM. The quarter turn that would lay the SRAMs flat
is not allowed in a FinFET process (see Top strip), and the outline is
frozen, so 37.7% is the best figure. The miss is listed in
signoff/pending with that figure and this bound.

SRAM placement
~~~~~~~~~~~~~~

The SRAMs stand upright along the south edge, their pin edges (all on M4)
facing the logic under each tile column:

.. list-table::
   :header-rows: 1

   * - SRAMs
     - Origin x (um)
     - Orientation
   * - activation 0 and 1, stacked
     - 5.184
     - MY
   * - weight 0 and 1
     - 84.240 and 111.024
     - R0 and MY
   * - weight 2 and 3
     - 190.080 and 216.864
     - R0 and MY
   * - weight 4 and 5
     - 295.920 and 322.704
     - R0 and MY

Each origin lies on the 48 nm grid (y is 3.456 um), so the M4 pins land on
tracks. Activation SRAM 1 stands one M4 track (48 nm) above SRAM 0: its
first read-data pin lies 48 nm above its lower edge, and the kit keeps M4
wires 72 nm from wide metal such as SRAM 0's obstruction, so the abutted
pair left one router marker (Design review, LR-13). A corridor of 5 um
beside each SRAM's pin edge is kept free of placed logic by a soft
blockage, where only repair buffers may go, so that the pins' wires can
leave the edge (run R14). The 10 um channel between the backs of each
pair of weight SRAMs at a column boundary is kept free of placed logic
the same way: a cell there reaches its nets only across an SRAM, where
M6 is the one horizontal layer (Design review, LR-22; run R22). A global
route of the placed top reached every SRAM pin with no overflow. The feeder registers should sit under the south-edge pins of the
tile that they drive; the first placement shares some of them between
tiles, which the routed timing shows (``runs/r04_placement.rst``). The top's
clock tree reaches the north row on M7 over the south row.

Tile pins
~~~~~~~~~

The pins follow the data flow. The counts come from the tile port table of
the Interface document.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Pins
     - Contents
   * - south
     - M5
     - 427
     - ``core_clk``, ``core_rst_n``, ``weight_``, ``control_``,
       ``result_``, ``chain_south_``, ``scan_en``, ``scan_in``,
       ``scan_out`` and the ``ft_south_`` pins
   * - north
     - M5
     - 287
     - ``chain_north_`` and the ``ft_north_`` pins
   * - west
     - M4
     - 130
     - ``chain_west_``
   * - east
     - M4
     - 130
     - ``chain_east_``, at the same heights as ``chain_west_``

At a pitch of three M5 tracks (0.144 um), the south edge's 427 pins take
61.5 um of the 92 um edge.

The north row is placed MY, so a pin at x in the tile's own frame lies at
``W - x`` in the die. A north-edge pin of a south tile must face the
south-edge pin of the tile above that it connects to, so it sits at ``W -
x``, where x is that south-edge pin's position. This covers each
``ft_north_`` pin and its partner (``ft_north_weight_`` and ``weight_``,
``ft_north_rst_n`` and ``core_rst_n``, and so on) and ``chain_north_`` with
``chain_south_``. The 287 north-edge pins all have such a partner among the
south-edge pins. ``chain_west_`` and ``chain_east_`` sit at the same
heights, because MY does not change heights. Every neighbor connection then
runs pin to pin across its channel.

``chain_south_`` sits near the west end of the south edge, close to the
activation SRAMs under S0, so ``chain_north_`` sits near the east end of the
north edge, where S3 meets N3. Each feedthrough's south-edge input sits
roughly under its north-edge output.

The chain visits t0 = S0, S1, S2, S3, t4 = N3, N2, N1, t7 = N0. The top feeds
S0 on ``chain_south_``, S3 feeds N3 on ``chain_north_``, and every other hop
runs west to east in the frame of the tile. The top ties every unused chain
input with valid low and data low, and the ready of every unused chain
output high (both of N0's, S3's east output and the north outputs of S0 to
S2). It also ties low the inputs on the north edge of the north row and the
``ft_south_`` inputs of the north row.

Inside the tile, the port registers sit at their pins and the weight FIFO
near the south edge. The butterfly and scheduler sit in the middle, with
three lanes on either side.

Power grid
----------

Tiles route signals on M1 to M6 and have their supply pins on M6 straps.
The top routes signals on M1 to M7. It runs M7 straps over the tiles,
joined to each tile's M6 straps, and a mesh on M8 and M9 above everything,
fed at the bump positions that the Integration document states. Each rail's
M9 lines (vertical) and M8 lines (horizontal) repeat on a 50 um pitch and
pass under that rail's bumps, so a bump lands where its rail's lines
cross. Each is a bundle of five 1.6 um lines on a 4 um pitch, centred on
the bumps, because the kit allows no M8 or M9 line wider than 2 um and a
single line left 6.1% of drop on VSS (Design review, LR-20). Each bump is
a 16 um pad over its rail's bundle.

The VSS mesh starts 50 um from the die's lower and left edges, where the
strip and its activation SRAMs draw the most current, while the VDD mesh
starts 25 um from them. A stage after routing (``9_power_eco``,
``flow/svu_top/power_eco.tcl``) therefore adds VSS lines of the same
width: three M8 lines along the lower edge and three M9 lines along the
left edge, below and left of the first VDD bundle, and one line in the
middle of each gap between a VSS bundle and its VDD neighbours, so that
each VSS bundle has seven lines and the mesh is close to a uniform 4 um
pitch. Each new line joins every VSS M7 strap, M8 line and M9 line that
it crosses through the grid's own via arrays. The stage changes only M8,
M9 and the cuts between M7 and M9, so no signal is routed again
(Design review, LR-20).

The static IR drop may be 3% of the supply on each rail, and the drops of
the two levels add, so the limit is shared:

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - At 0.70 V
     - Analysed from
   * - ``svu_tile``
     - 1%
     - 7 mV
     - its own M6 supply pins
   * - ``svu_top``
     - 2%
     - 14 mV
     - the bumps, down to every top cell, SRAM pin and tile supply pin

The top's analysis must carry each tile's power at that tile's M6 supply
pins. Each copy counts with its own power measured in the workload run.
Without it, the top grid would be analysed with no current for eight
tiles. The SRAMs count 5 mW for each 256x128 and 3 mW for each 256x64.
SLVT cells are at most 35% of each level.

Clock trees
-----------

Each tile builds its own tree from ``core_clk`` on SLVT buffers, and its
views carry the tree's insertion delay. The top's tree treats each tile's
clock pin as a sink with that delay and balances the top's registers
against it. The SRAMs' clock pins are taken off the tree while it is built
and then join the leaf net of the register tree nearest to them, so that
an SRAM is clocked with the registers that feed it. ``lite_clk`` gets its
own tree, and buffers at its root then delay it to the core tree's mean
insertion at the top's registers, because the SDC times the crossings
from the clocks' common source. Skew of ``core_clk`` across the array, all
tile and top registers together, may be 100 ps. After the detailed route,
a clock leaf whose registers lie across an SRAM from its driver gives those
registers a buffer of their own on their side, because the leaf's wire
would otherwise run around the SRAM's end (Design review, LR-18). No
register sits behind more than one such buffer, since each adds about
35 ps: a split net that is still slow gives its far registers a buffer
on the leaf above it instead (LR-24).

The clock tree stage balances the tiles against the top's registers on
estimated wires, and routed, the top's deep register tree comes out later
than the tile branch (Design review, LR-23). After the last reroute, a
clock ECO therefore sets the threshold voltage of the tile branch's four
levels of buffers (root, middle, sides, leaves, all SLVT as built): each
of the 81 choices of SLVT, LVT or RVT is timed on the routed wires'
extracted parasitics at SS and FF, and the one with the smallest array
skew over both corners is kept, with the tile clock pin window within
30 ps. A swap keeps every pin shape, so no net is routed again and the
parasitics that timed the choice still hold.

Scan
----

Every flop is a scan flop (SDFH). Its only output is QN, so each flop
inverts the chain, and no scan flop has an asynchronous reset. A bit shifted
through a chain of n flops leaves it inverted when n is odd. Clock gates
are instantiated through ``svu_clock_gate``, whose scan enable drives the
gate's SE pin, so every gated flop shifts. In the ``scan_shift`` mode every
clock runs at 10 ns and ``scan_en`` is 1.

.. list-table::
   :header-rows: 1

   * - Chains
     - Owner
     - Clock
   * - 0 to 31
     - chain ``4t + c`` is chain c of tile t
     - ``core_clk``
   * - 32, 33
     - the top's core-domain flops
     - ``core_clk``
   * - 34
     - the AXI4-Lite flops
     - ``lite_clk``

Each tile has four chains, stitched by location and balanced in length.
The chains of a north-row tile pass through the south tile below on the
unregistered scan feedthroughs. No chain mixes the two clocks, so no chain
needs a lockup latch. When you flush a pattern through a chain, as the
scan shift simulation does for every chain, expect the inversion rule
above.

The top's chain ports are false paths in the ``func`` mode, in a file of
their own (``constraints/svu_top_func.sdc``) that only sign-off reads. With
``scan_en`` at 0 every scan flop takes its D input, so no value on a chain
reaches a register. The north tiles' chains pass the south tiles' scan
feedthroughs, whose delay the tile's timing view carries whatever the
mode, and at 1 GHz the ports' budgets leave those paths about 320 ps
short. The ``scan_shift`` mode times every chain path at 10 ns.

Timing budgets at the tile ports
--------------------------------

Every tile input and output is registered at its pin, except ``scan_en``,
the scan paths and the two chain readies. ``chain_east_ready`` and
``chain_north_ready`` pass through the advance logic of the output register
to the chain, window and skid registers and to their clock gates, and this
logic must fit the input budget below. The scan ports keep the hold budget
of a hop below and get 30% of the 10 ns shift cycle for setup. Tile-to-tile
and feedthrough hops therefore run from a register in one tile to a
register in the next. The tile's own sign-off sees only its half of each
hop, so its SDC gives the other half as input and output delays, counted
from the mean clock arrival at the tile's registers.

.. list-table:: Tile port budgets, every mode and corner
   :header-rows: 1

   * - Constraint
     - Value
     - Leaves inside the tile
   * - ``set_input_delay -max``
     - 600 ps
     - at most 370 ps from pin to register, setup included
   * - ``set_output_delay -max``
     - 600 ps
     - at most 370 ps from clock to pin
   * - ``set_input_delay -min``
     - -20 ps
     - at least 28 ps from pin to register, beyond the hold time and
       the register's clock offset from the mean
   * - ``set_output_delay -min``
     - -30 ps
     - at least 38 ps from the mean arrival to the pin

Setup
~~~~~

A hop has 1,000 - 30 = 970 ps. The launching tile may take 370 ps from its
clock to its pin and the receiving tile 370 ps from its pin to its
register, setup included. Both figures are checked with 5% OCV in each
tile's own sign-off. That leaves 230 ps for the rest:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - core skew between the two tiles' registers
     - 100
   * - OCV on the clock paths below their last common point (5% early and
       late on an estimated 400 ps each at SS)
     - 40
   * - channel wire, pin to pin
     - 90 at most (a 10 um wire takes a few ps)

Each budget covers its outside: the input delay of 600 ps is the other
tile's 370 ps, 100 ps of skew, 40 ps of OCV and 90 ps of wire, and the
output delay likewise. With registers at the pins the tile's real paths are
expected near 200 ps at SS, so setup is not the hard side.

Hold
~~~~

The hold budget rests on figures of the top's clock tree, which the
array-skew script checks on the built array at SS and FF. A hop launches
in one tile and captures in its neighbour, and every tile's own tree is
the same, so the tiles' own insertion cancels. What is left is the spread
of the top's tree at the tile clock pins and the derate on its branches
below their common point:

.. list-table::
   :header-rows: 1

   * - Part
     - ps
   * - window of the eight tile clock pins, capture later than launch
     - 30 at most
   * - derate on the top's branches to the tile pins, 5% early and late,
       taken on the whole arrival at the latest pin for want of the common
       point
     - a tenth of that arrival
   * - total, beyond each tile's own hold check
     - 58 at most

Each tile's own check already holds the receiving register's hold time,
its clock offset from the mean arrival, the 8 ps of hold uncertainty and
the derate inside the tile. An output ``-min`` delay of -30 ps makes the
launching tile hold its output for 30 + 8 = 38 ps after its mean arrival,
and an input ``-min`` delay of -20 ps makes the receiving tile take 20 ps
more than its own hold check asks. Together that is 58 ps, with no credit
for the channel wire, so the top's tree must keep the window and the
derate within 58 ps, which holds for a window of 30 ps up to a latest pin
arrival of 280 ps. The array-skew script fails when the window exceeds
30 ps, or when the window and a tenth of the latest pin arrival exceed
58 ps, at either corner.

The first budget (-70 and -50 ps, for 100 ps of skew between tiles) asked
for about 120 ps of delay cells at FF on every chain input. The kit's
delay cells are 2.6 to 3 times slower at SS than at FF, so those cells
cost more setup at SS than the 370 ps inside the tile left, and the tile
missed hold at FF and setup at SS at once (run R10). Flat timing of that
array showed every tile-to-tile hop meeting hold by at least 70 ps at FF,
so the hops never needed that much.

The clock path lengths are estimates until the trees are built. The
budgets are the tile's target. The project's flat-timing script checks
every tile-to-tile and feedthrough path of the assembled array with the
real skew, at both corners and in both modes. Hops between the top and a
south tile are checked in the top's own sign-off, through the tile's
Liberty.

Closure margins
~~~~~~~~~~~~~~~

Two builds of one commit on two machines of the same kind can give
different layouts, because the top's global route depends on the machine's
processor as well as on its inputs (Integration, Build repeatability). A
layout therefore counts as closed only when it keeps the margins below at
sign-off's count, at SS and FF and in both modes, at the tile and at the
top. They are the project's own targets beside the specification's limits
of 0 ps of slack and 100 ps of array skew, which stay as they are.

.. list-table::
   :header-rows: 1

   * - Figure
     - Margin
     - Checked by
   * - setup slack, every level and mode, SS and FF
     - at least +10 ps
     - ``make margins``, from each level's sign-off report
   * - hold slack, every level and mode, SS and FF
     - at least +5 ps
     - ``make margins``
   * - skew of ``core_clk`` across the array, SS and FF
     - at most 85 ps
     - ``make skew``

Between a rebuild of release 1.0 on a second machine and run R20, the top's
setup slack at SS moved by 11.7 ps and its array skew by 10.6 ps, which
these margins cover.
