Interface
=========

The vector unit (``svu_top``) multiplies a bitmap-compressed INT8 weight
matrix of ``8*LANES`` rows by two INT8 token vectors and returns two exact
INT32 sums for every row. ``LANES`` is 6, so a product covers 48 rows. You
load the weights and the activations through the fill port, program the
product through the AXI4-Lite registers, start it, and read the sums from
the result port. This document gives what is seen at the ports and in the
registers, fully enough to verify the unit from. The tile interface at the
end is the contract between the top level and the hardened lane tile
(``svu_tile``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - Core clock, 1.0 GHz. The fill port, the result port and all datapath
       logic run on it.
   * - ``lite_clk``
     - in
     - AXI4-Lite clock, 500 MHz, divided from ``core_clk`` outside the unit.
       Every rising edge of ``lite_clk`` follows a rising edge of
       ``core_clk`` by 0 to 100 ps, and no other offset is allowed.
   * - ``core_rst_n``
     - in
     - Core reset, active low, synchronous to ``core_clk``.
   * - ``lite_rst_n``
     - in
     - AXI4-Lite reset, active low, synchronous to ``lite_clk``.

At power-up both resets must be asserted together for at least four
``lite_clk`` cycles. After that, either reset can be asserted alone.

**Core reset alone.** Any assertion of ``core_rst_n``, however short,
returns the tiles, the feeders, the fill unit and the result collector to
idle. Inside the unit the reset is stretched, so that every tile and every
feedthrough stage is held in reset together for at least 12 cycles. A
product in flight is dropped, its remaining results are never sent, and
``STATUS.ABORTED`` is set. The unit registers ``core_rst_n`` at its pin,
and its units act on that register's output, so every edge below comes one
``core_clk`` edge after the edge at which the units alone would act.
``STATUS.CORE_READY`` is 0 from the second cycle after ``core_rst_n`` is
sampled low until the unit is ready again. Take as edge 0
the ``core_clk`` edge that first samples ``core_rst_n`` high after the
reset. ``fill_tready`` stays low until edge 27 and rises at edge 27 if
``lite_rst_n`` is high and the Fill port's hold-off for a start does not
apply. A read of ``STATUS`` whose address handshake is at
a ``lite_clk`` edge up to edge 23 shows ``CORE_READY`` 0, and one whose
address handshake is at edge 25 or later shows 1. A start whose later
handshake of address and data is at edge 23 or earlier is refused, and one
at edge 25 or later is not refused for ``CORE_READY``. At edge 24 the read
and the start see the flag at the ``lite_clk`` edge that follows edge 26,
where it rises. The unit shows 0 there and refuses, a simulation without
delays shows 1 and accepts, and the read and the start always agree. While
the core is not ready,
``fill_tready`` and ``result_tvalid`` are low, and a start is refused. The registers keep their values.

A core reset can cut a packet on either stream. Take as the reset's edge
the ``core_clk`` edge after the one that first samples ``core_rst_n`` low,
the edge at which the pin register's low output reaches the units. A packet
is cut when its first beat has had its handshake at the port at or before
the reset's edge, and its last beat has not. If it cuts a
fill packet, the fill unit discards every beat up to and including the next
beat with ``fill_tlast`` once it is ready again, and writes none of them.
If it cuts a result packet, the collector sends one terminating beat once
it is ready again, with ``result_tdata`` all zero and ``result_tlast``
high. Beats that the port has accepted but that the fill unit has not
finished writing at the reset's edge can be written in whole, in part or not
at all, whether or not their packet is cut, so you must fill again every
memory that a packet written just before a core reset was meant to change.
The bits that record an open packet are cleared only when both resets are
asserted together for at least four ``lite_clk`` cycles, as at power-up.
After a shorter overlap they may or may not be cleared. Such a reset, at
power-up or when a lite reset overlaps a core reset, forgets a cut packet,
so the fill source and the result sink must be reset with the unit.

**Lite reset alone.** An assertion of ``lite_rst_n`` returns every register
to its reset value and clears ``irq``. ``axil_bresp`` and ``axil_rresp`` are
0 until the first response after the reset. A product in flight completes on the
parameters that it copied at start, and its results are sent in full. An
event that occurs while ``lite_rst_n`` is asserted (done, aborted) is not
recorded in ``STATUS``, but ``PRODUCT_COUNT`` and ``LAST_CYCLES`` still
count it, because they live in the core domain. While ``lite_rst_n`` is
asserted, ``axil_awready``, ``axil_wready``, ``axil_bvalid``,
``axil_arready`` and ``axil_rvalid`` are low, and ``fill_tready`` is low
from the first ``core_clk`` edge after the ``lite_clk`` edge that samples
``lite_rst_n`` low until the first ``core_clk`` edge after the ``lite_clk``
edge that samples its release. A fill
packet that the reset interrupts continues at its latched target and
address afterwards.

Fill port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``fill_tvalid``
     - in
     - 1
     - AXI4-Stream valid
   * - ``fill_tready``
     - out
     - 1
     - AXI4-Stream ready
   * - ``fill_tdata``
     - in
     - 256
     - beat data
   * - ``fill_tlast``
     - in
     - 1
     - last beat of a packet

A packet is the run of beats up to and including the beat with
``fill_tlast`` high. It is open from the handshake of its first beat to the
handshake of its last beat. The fill unit takes ``FILL_TARGET`` and
``FILL_ADDR`` for a packet when its first beat is offered, and keeps them
while that beat waits, also through a lite reset. A register write
therefore affects only the next packet, and only if that packet's first
beat is offered at least two ``core_clk`` edges after the write's response,
that is, if the first ``core_clk`` edge that samples its ``fill_tvalid``
high is the second after the ``lite_clk`` edge at which ``axil_bvalid``
rises, or a later one. A first beat offered one edge after the response can
take either value: the old one if it is taken at that edge, the new one if
it waits. There is no ``tkeep``, and every beat is written in full.

.. list-table:: Fill targets
   :header-rows: 1

   * - ``FILL_TARGET``
     - Memory
     - Addressing
     - Rate
   * - 0
     - weight image
     - ``FILL_ADDR`` is the first image row. Beat k of the packet writes
       bits ``256*(k mod 3)`` to ``256*(k mod 3)+255`` of image row
       ``FILL_ADDR + k/3``. The row wraps from 255 to 0.
     - one beat per cycle
   * - 1, 2
     - activation buffer 0, 1
     - ``FILL_ADDR`` is the first 64-bit word. Beat k writes words
       ``FILL_ADDR + 4k`` to ``FILL_ADDR + 4k + 3``, word ``FILL_ADDR + 4k +
       i`` from bits ``64i`` to ``64i+63``. The word address wraps from 255
       to 0.
     - one beat per four cycles
   * - 3
     - none
     - beats are accepted and discarded
     - one beat per cycle

From the write response of an accepted start until the product ends,
``fill_tready`` stays low for a packet whose first beat has not been
accepted and whose target is the weight image or the activation buffer that
the product reads. If no packet is open and the target that the next first
beat would take names one of these memories, ``fill_tready`` already falls
at the ``core_clk`` edge before the write response. A packet to the other
buffer proceeds. A product started after the handshake of a packet's last
beat reads the packet's data, because the product waits for the fill unit
(see Start). A packet that has begun is never held off by a later start,
because a start is refused only on its own conditions (see ``CONTROL``), so
a product that starts during a fill packet to its own buffer or to the
weights reads undefined data, and software must not start one then.

The fill port is registered by a two-entry register slice, so the input
pins reach only register inputs and ``fill_tready`` comes from a register.
In run R12, ``fill_tvalid`` reached the activation SRAMs' address
registers through logic, and a hold cell on its net cost that path 128.5 ps
of setup at SS. The slice keeps one beat per cycle and can hold two beats
that the fill unit has not yet taken. A weight beat is written into its
SRAM pair at the second ``core_clk`` edge after its handshake, and the four
words of an activation beat at the second to fifth edges, provided the fill
unit has finished the beats before it. This is one cycle more than without
the slice. Otherwise the beat's first write comes at the edge after the last
write of the beat before it, and a beat that writes nothing (target 3, or a
beat discarded after a core reset) takes one such cycle. Because the slice holds two beats beyond the one that the fill
unit is writing, the first three beats of an activation packet can be
accepted on consecutive cycles, and the rate of one beat per four cycles
holds over the packet. A packet held off by a running product is still held
at the port, so none of its beats is accepted until the product ends.

Result port
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``result_tvalid``
     - out
     - 1
     - AXI4-Stream valid
   * - ``result_tready``
     - in
     - 1
     - AXI4-Stream ready
   * - ``result_tdata``
     - out
     - 256
     - eight 32-bit sums
   * - ``result_tlast``
     - out
     - 1
     - last beat of a product

Every product sends one packet of ``2*LANES`` (12) beats. Beat b carries
token ``b / LANES`` of rows ``8*(b mod LANES)`` to ``8*(b mod LANES)+7``,
with row ``8*(b mod LANES)+t`` in bits ``32t`` to ``32t+31`` as a two's
complement INT32. Beat 11 has ``result_tlast`` high. The sums are exact,
since the largest magnitude is ``1024 * 128 * 128 = 2**24``.

The result port is driven by the same two-entry register slice, so
``result_tvalid``, ``result_tdata`` and ``result_tlast`` come from
registers and ``result_tready`` reaches only register inputs. A beat with
no beat waiting ahead of it sets ``result_tvalid`` two ``core_clk`` edges
after the edge that stores the last of its eight tile words, one edge for
the collector's output register and one for the slice, which is one cycle
more than without the slice. The slice keeps one beat per cycle under
back-pressure, and a product ends, and ``LAST_CYCLES`` counts, one cycle
later than without it.

AXI4-Lite port
--------------

The port is an AXI4-Lite slave with a 32-bit data bus and an 8-bit byte
address on ``lite_clk``: ``axil_awvalid``, ``axil_awready``,
``axil_awaddr[7:0]``, ``axil_wvalid``, ``axil_wready``,
``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_bvalid``,
``axil_bready``, ``axil_bresp[1:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_araddr[7:0]``, ``axil_rvalid``, ``axil_rready``,
``axil_rdata[31:0]`` and ``axil_rresp[1:0]``. There are no protection
signals. Bits 1 and 0 of an address are ignored. A byte whose strobe is low
is not written.

One write and one read are handled at a time. A read takes its data at
the first ``lite_clk`` edge after its address handshake, and
``axil_rvalid`` rises at that edge. A write takes effect, and a start is
decided, at the first ``lite_clk`` edge after the later of its address and
data handshakes, and ``axil_bvalid`` rises at that edge. The write address and data
can arrive in either order or together. A read and a write that are
accepted in the same cycle on one register return the value from before the
write. An access to an address that is not in the map completes with SLVERR,
writes nothing and reads 0.

The ``irq`` output is high while any bit of ``STATUS[10:8]`` is set whose
enable in ``IRQ_ENABLE`` is set. It is registered on ``lite_clk``, so it
follows ``STATUS`` and ``IRQ_ENABLE`` by one ``lite_clk`` cycle.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Description
   * - 0x00
     - ``CONTROL``
     - W
     - 0
     - Bit 0 (``START``): writing 1 starts a product. Reads 0.
   * - 0x04
     - ``STATUS``
     - R, W1C
     - 0
     - Bit 0 ``BUSY`` (read only), bit 1 ``CORE_READY`` (read only), bit 8
       ``DONE``, bit 9 ``ABORTED``, bit 10 ``ERROR``. Bits 8 to 10 are
       sticky and are cleared by writing 1. An event in the same cycle as
       a write of 1 to its bit leaves the bit set.
   * - 0x08
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bits 8 to 10 enable ``irq`` for the status bit at the same place.
   * - 0x0C
     - ``COLUMNS``
     - RW
     - 0
     - Bits 10 to 0: columns in the product, a multiple of 32 from 32 to
       1,024.
   * - 0x10
     - ``STREAM_ROWS``
     - RW
     - 0
     - Bits 8 to 0: rows of the weight image that the product reads, from 1
       to 256.
   * - 0x14
     - ``ACT_SELECT``
     - RW
     - 0
     - Bit 0: the activation buffer that the product reads.
   * - 0x18
     - ``FILL_TARGET``
     - RW
     - 0
     - Bits 1 to 0: the target of the next fill packet.
   * - 0x1C
     - ``FILL_ADDR``
     - RW
     - 0
     - Bits 7 to 0: the first row or word of the next fill packet.
   * - 0x20
     - ``LAST_CYCLES``
     - R
     - 0
     - ``core_clk`` cycles of the last completed product, from the edge
       at which it began (see Start) to the last result beat's handshake,
       both counted. Without a wait for the fill unit, it begins at the
       fourth ``core_clk`` edge after the later of the start's address and
       data handshakes.
   * - 0x24
     - ``PRODUCT_COUNT``
     - R
     - 0
     - Completed products, modulo ``2**32``.

Bits not listed read 0 and ignore writes. ``LAST_CYCLES`` and
``PRODUCT_COUNT`` are reset by the core reset only. Writes to the read-only
registers complete with OKAY and change nothing.

**Start.** A write of 1 to ``CONTROL.START`` has one of four outcomes,
checked in this order:

.. list-table::
   :header-rows: 1

   * - Condition
     - Response
     - Effect
   * - ``CORE_READY`` is 0
     - SLVERR
     - nothing
   * - ``BUSY`` is 1
     - SLVERR
     - nothing
   * - ``COLUMNS`` is not a multiple of 32 from 32 to 1,024, or
       ``STREAM_ROWS`` is not from 1 to 256
     - SLVERR
     - ``STATUS.ERROR`` is set at the decision, nothing starts
   * - otherwise
     - OKAY
     - the product starts once

``BUSY`` reads 1 from the write response of an accepted start until the
product ends or is dropped. A start answered OKAY always ends in exactly
one of ``DONE`` and ``ABORTED``. A core reset that catches it before the
product begins drops it like a running product. ``BUSY`` falls,
``ABORTED`` is set, and no result is sent. A product ends when its last result beat has
been accepted, every weight word and activation chunk of the product has
been consumed, and every tile is idle. ``DONE`` is set, and
``PRODUCT_COUNT`` and ``LAST_CYCLES`` are updated, before ``BUSY`` falls.
At start the core copies ``COLUMNS``, ``STREAM_ROWS`` and ``ACT_SELECT``,
and the product uses only these copies.

A product begins at the fourth ``core_clk`` edge after the later of the
start's address and data handshakes. If the fill unit then still holds
beats for the weight image or for the buffer that the product reads, the
product begins instead at the edge at which the last word of those beats is
written (see Fill port for these edges), and ``BUSY`` reads 1 while it
waits.

Take as edge 0 the ``core_clk`` edge of the last result beat's handshake.
A read of ``STATUS`` whose address handshake is at a ``lite_clk`` edge up
to edge 1 shows ``BUSY`` 1 and ``DONE`` not yet set, and one whose address
handshake is at edge 3 or later shows ``BUSY`` 0 and ``DONE`` 1. At edge 2
the read sees the flags at the ``lite_clk`` edge that follows edge 4, where
they change. The unit shows ``BUSY`` 1 and ``DONE`` not yet set there, and
a simulation without delays shows ``BUSY`` 0 and ``DONE`` 1. For a product
that a core reset drops, take the reset's edge (see Clocks and resets) as
edge 0. A read whose address handshake is at edge -1 or earlier then shows
``BUSY`` 1 and ``ABORTED`` not yet set, and one at edge 1 or later shows
``BUSY`` 0 and ``ABORTED`` 1. At edge 0 the read sees the flags at the
``lite_clk`` edge that follows edge 2, where they change. The unit shows
``BUSY`` 1 and ``ABORTED`` not yet set there, and a simulation without
delays shows ``BUSY`` 0 and ``ABORTED`` 1.

Weight image
------------

The weight image holds the matrix in 256 rows of 768 bits. Row r holds
one 96-bit word for every tile, tile t's word in bits ``96t`` to
``96t+95``. A word carries one 16-bit slot for every lane, lane l's slot in
bits ``16l`` to ``16l+15`` (``96/LANES`` bits, rounded down, at other lane
counts). A product reads rows 0 to ``STREAM_ROWS - 1``, and every tile pops
exactly one word of each row.

Lane l of tile t owns matrix row ``8l + t``. The slots of a lane, in row
order, form its bit stream, and byte i of the lane's byte stream is bits
``8i`` to ``8i+7`` of that bit stream. For each segment of 32 columns, in
order, the byte stream holds the occupancy bitmap in four bytes (byte 0
first, bit j of the 32-bit bitmap set when column ``32s + j`` is nonzero),
then one byte for each set bit, in column order, holding the signed INT8
weight. A zero byte where a weight is expected is padding and is skipped,
because a stored weight is never zero. Padding can stand before any weight
byte of a segment, and after the last segment. Once a lane has decoded the
``COLUMNS/32`` segments of the product it ignores the rest of its slots.

The packer pads the lanes so that no lane in the array runs so far ahead
of the slowest lane that it blocks the shared pop (the specification gives
the rule and the buffer size). It refuses an image in
which a lane's stream, padding included, needs more than 256 rows
(512 bytes). An image that breaks the padding rule can stop the product
without an error, and the unit then stays busy until a core reset. The
same happens when ``STREAM_ROWS`` is smaller than the image that the packer
made, because a lane whose last bytes lie in a row that is not read never
finishes.

Activation buffers
------------------

Each activation buffer holds two tokens of up to 1,024 INT8 columns in 256
words of 64 bits. Word ``2k`` holds token 0 of columns ``8k`` to ``8k+7``
and word ``2k+1`` holds token 1 of the same columns, column ``8k+i`` in
bits ``8i`` to ``8i+7``. A product reads chunks 0 to ``COLUMNS/8 - 1`` of
the buffer that ``ACT_SELECT`` gave at start.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``scan_en``
     - in
     - 1
     - shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 35
     - chain inputs
   * - ``scan_out``
     - out
     - 35
     - chain outputs

Chains 0 to 31 belong to the tiles (chain c of tile t is chain ``4t + c``),
chains 32 and 33 to the core-domain logic of the top and chain 34 to the
AXI4-Lite logic. In the scan shift mode both clocks run at 10 ns. The chains
are stitched in the layout. The RTL connects chains 0 to 31 to the tiles
and drives ``scan_out[34:32]`` low.

Tile interface
--------------

Each tile has ``LANES`` lanes and is instantiated eight times with no
parameter override. Tiles are numbered along the activation chain: t0 to t3
are the south row from west to east (S0 to S3), and t4 to t7 are the north
row from east to west (N3 to N0). The top drives every south tile directly,
and every north tile through the feedthroughs of the south tile below it.
All ports are on ``core_clk``, and every input and output of the tile is
registered at the pin, except the scan ports, the scan feedthroughs and
the chain inputs. ``chain_east_ready`` and ``chain_north_ready`` come
straight from the next tile's ready register and decide the advance of the
output register. ``chain_south_*`` and ``chain_west_*`` pass the chain's
input select before the two-entry skid buffer registers them.

.. list-table:: Tile ports
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Edge
     - Description
   * - ``core_clk``
     - in
     - 1
     - south
     - clock
   * - ``core_rst_n``
     - in
     - 1
     - south
     - reset, registered once in the tile
   * - ``weight_valid``, ``weight_data``
     - in
     - 1, 96
     - south
     - one weight word; the sender holds a credit for it
   * - ``weight_credit``
     - out
     - 1
     - south
     - high for one cycle for each word popped from the weight FIFO
   * - ``control_start``
     - in
     - 1
     - south
     - one-cycle start of a product
   * - ``control_segments``, ``control_rows``
     - in
     - 6, 9
     - south
     - segments (``COLUMNS/32``, 1 to 32) and image rows (1 to 256) of the
       product, valid with ``control_start``
   * - ``result_valid``, ``result_data``
     - out
     - 1, 32
     - south
     - one result word, with no back-pressure
   * - ``chain_south_valid``, ``chain_south_data``, ``chain_south_ready``
     - in, in, out
     - 1, 128, 1
     - south
     - activation chunk input from below
   * - ``chain_west_valid``, ``chain_west_data``, ``chain_west_ready``
     - in, in, out
     - 1, 128, 1
     - west
     - activation chunk input from the west
   * - ``chain_east_valid``, ``chain_east_data``, ``chain_east_ready``
     - out, out, in
     - 1, 128, 1
     - east
     - activation chunk output to the east
   * - ``chain_north_valid``, ``chain_north_data``, ``chain_north_ready``
     - out, out, in
     - 1, 128, 1
     - north
     - activation chunk output to the north
   * - ``ft_south_weight_valid``, ``ft_south_weight_data``
     - in
     - 1, 96
     - south
     - weight words for the tile above
   * - ``ft_south_weight_credit``
     - out
     - 1
     - south
     - credits of the tile above
   * - ``ft_south_result_valid``, ``ft_south_result_data``
     - out
     - 1, 32
     - south
     - result words of the tile above
   * - ``ft_north_rst_n``
     - out
     - 1
     - north
     - reset of the tile above
   * - ``ft_north_weight_valid``, ``ft_north_weight_data``
     - out
     - 1, 96
     - north
     - weight words to the tile above
   * - ``ft_north_weight_credit``
     - in
     - 1
     - north
     - credits from the tile above
   * - ``ft_north_control_start``, ``ft_north_control_segments``,
       ``ft_north_control_rows``
     - out
     - 1, 6, 9
     - north
     - product start of the tile above
   * - ``ft_north_result_valid``, ``ft_north_result_data``
     - in
     - 1, 32
     - north
     - result words from the tile above
   * - ``scan_en``
     - in
     - 1
     - south
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - south
     - the tile's own chains
   * - ``ft_south_scan_in``, ``ft_south_scan_out``
     - in, out
     - 4, 4
     - south
     - chains of the tile above, unregistered
   * - ``ft_north_scan_en``, ``ft_north_scan_in``, ``ft_north_scan_out``
     - out, out, in
     - 1, 4, 4
     - north
     - chains of the tile above, unregistered

**Feedthroughs.** Every registered feedthrough (``ft_north_rst_n``, the
weight words and credits, the control and the result words) crosses the
tile in exactly two cycles: one register at the input pin and one at the
output pin. ``ft_north_rst_n`` follows ``core_rst_n`` by two cycles, and
``ft_north_control_*`` follows ``control_*`` by two cycles, so the tile
above starts its product two cycles after the tile below. The scan
feedthroughs are wires: ``ft_north_scan_en`` is ``scan_en``,
``ft_north_scan_in`` is ``ft_south_scan_in`` and ``ft_south_scan_out`` is
``ft_north_scan_out``.

**Weight words.** The top holds a credit counter for each tile, set to the
depth of the tile's weight FIFO (12 words) by the core reset, and sends a
word only while the counter is above zero. The tile pops a word when every
lane's stream buffer has room for a slot, and it pops exactly
``control_rows`` words in each product, even after every lane has finished.

**Activation chain.** A chunk is 128 bits: token 0 of columns ``8k`` to
``8k+7`` in bits ``8i`` to ``8i+7`` and token 1 in bits ``64+8i`` to
``64+8i+7``. The chunks of a product arrive in order, from chunk 0, on one
of the two inputs, and the top ties the other input's valid low. A tile
holds its input ready low while it has no product, so a chunk that arrives
early waits. The tile drives every chunk on both outputs together, and its
output register advances only when both readies are high. The top ties
both readies of t7 high. A product has exactly ``4*control_segments``
chunks, and the tile receives and forwards every one of them, even after
every lane has finished.

**Result words.** Once every lane has finished, every chunk of the product
has been received and every weight word has been popped, the tile sends its
``2*LANES`` result words on consecutive cycles, word w being token
``w / LANES`` of lane ``w mod LANES``. The top holds one product's words in
a FIFO for each tile, so the tile needs no credit. The tile is then idle
until the next ``control_start``.
