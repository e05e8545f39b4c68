Integration
===========

The vector unit is one hard block, ``svu_top``, which you place 64 times on
the die. Each copy is 424.008 um by 288.522 um in the current floorplan
(Specification, Floorplan). The outline was frozen with the RTL at commit
``c60cf16``. Every signal pin is on the south edge, where the unit abuts
the fabric router. The unit has one
supply pair, fed from the bumps through its own M8 and M9 mesh.

Instancing
----------

Instantiate ``svu_top`` with no parameter override. ``LANES`` is 6 inside
the unit, and the hard block is built at that size.

.. list-table::
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - Clock
   * - clocks and resets
     - ``core_clk``, ``lite_clk``, ``core_rst_n``, ``lite_rst_n``
     - 4
     - own
   * - fill port (AXI4-Stream in)
     - ``fill_tvalid``, ``fill_tready``, ``fill_tdata[255:0]``,
       ``fill_tlast``
     - 259
     - ``core_clk``
   * - result port (AXI4-Stream out)
     - ``result_tvalid``, ``result_tready``, ``result_tdata[255:0]``,
       ``result_tlast``
     - 259
     - ``core_clk``
   * - registers (AXI4-Lite slave)
     - ``axil_*``, 8-bit address, 32-bit data
     - 98
     - ``lite_clk``
   * - interrupt
     - ``irq``
     - 1
     - ``lite_clk``
   * - scan
     - ``scan_en``, ``scan_in[34:0]``, ``scan_out[34:0]``
     - 71
     - both
   * - total
     -
     - 692
     -

The Interface document gives every port, register and data format.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Source
   * - ``core_clk``
     - 1.0 GHz
     - the memory fabric clock, one eighth of the 8.0 Gb/s HBM3E pin rate
   * - ``lite_clk``
     - 500 MHz
     - a divide-by-two flop clocked by ``core_clk``, outside the unit

At the unit's pins, every rising edge of ``lite_clk`` must follow a rising
edge of ``core_clk`` by 0 to 100 ps. The range must hold the divider's
clock-to-output (34 to 42 ps at FF and 69 to 95 ps at SS for a lightly
loaded DFFHQNx1) and any skew of your clock tree between the two pins. The
unit's crossing paths are closed over exactly this range, so an offset
outside it is not covered. No clock of the unit is asynchronous.

In the ``scan_shift`` mode both clocks run at 10 ns (100 MHz) and
``scan_en`` is 1.

Resets and power-up
-------------------

Both resets are active low and synchronous, ``core_rst_n`` to ``core_clk``
and ``lite_rst_n`` to ``lite_clk``. You must synchronize them outside the
unit. At power-up:

#. Bring up the supply and start both clocks.
#. Assert ``core_rst_n`` and ``lite_rst_n`` together for at least four
   ``lite_clk`` cycles.
#. Release both.
#. Wait until ``STATUS.CORE_READY`` reads 1, about 27 ``core_clk``
   cycles after ``core_rst_n`` is released (the Interface document gives
   the exact edge). Until then ``fill_tready`` is low and a start is
   refused.

After power-up either reset can be asserted alone:

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - The product in flight is dropped and ``STATUS.ABORTED`` is set. The
       registers keep their values, and so do the SRAMs. A fill packet cut
       by the reset is discarded up to its last beat, and a cut result
       packet is closed by one beat of zeros with ``result_tlast``.
   * - ``lite_rst_n`` alone
     - The registers return to their reset values and ``irq`` falls. A
       product in flight completes and sends all its results.
   * - both together
     - Everything returns to idle, including the bits that record an open
       packet.

South-edge pin order
--------------------

The 692 signal pins follow the pin order of the fabric router that abuts
the south edge. Every pin is a 24 nm by 192 nm shape on M5, which runs
vertically in the kit, and it touches the die edge at y = 0. When you place
the router against the south edge, its own pins must lie on M5 at the same
x as the unit's pins, so that each connection continues straight across the
boundary. The pins are 0.576 um apart, with a wider step of 1.536 um before
the fill port, the core clock, the result port and the register clock.

.. list-table:: South-edge pin groups, west to east
   :header-rows: 1

   * - Group
     - Ports
     - Pins
     - First x (um)
     - Last x (um)
   * - scan
     - ``scan_en``, ``scan_in[34:0]``, ``scan_out[34:0]``
     - 71
     - 1.116
     - 41.436
   * - fill port
     - ``fill_tdata[255:0]``, ``fill_tlast``, ``fill_tready``,
       ``fill_tvalid``
     - 259
     - 42.972
     - 191.580
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
     - 2
     - 193.116
     - 193.692
   * - result port
     - ``result_tdata[255:0]``, ``result_tlast``, ``result_tready``,
       ``result_tvalid``
     - 259
     - 195.228
     - 343.836
   * - register clock and reset
     - ``lite_clk``, ``lite_rst_n``
     - 2
     - 345.372
     - 345.948
   * - registers
     - ``axil_*``
     - 98
     - 346.524
     - 402.396
   * - interrupt
     - ``irq``
     - 1
     - 402.972
     - 402.972

Within a group the ports are in alphabetical order, and each bus runs from
bit 0 at the west end. The x coordinate is that of the pin's center.

The full order is in the generated file ``doc/pin_order_svu_top.csv``,
which is handed over with the other views. It has one line per pin with
the port name, layer, x in um and side. The committed file was written from
the routed top of run R15, and it is the same order as the frozen table in
Outline and pin order (Top level, South-edge pin order). ``make pin-order``
writes it again from the top's final database into the hand-off folder
(``build/handoff``), and the sign-off run compares that file with the
committed one. To renew the committed copy, run:

.. code-block:: sh

   make pin-order PIN_ORDER=doc/pin_order_svu_top.csv

The command fails and leaves the file as it was when a port has no pin
shape, when a pin lies on another edge, or when two pins share an x or
overlap. The supply ports are not listed, because the unit takes its
supply from the bumps.

Port timing
-----------

The budgets below are the outside's share of each cycle, counted from the
mean clock arrival at the unit's port registers. An input delay is the time
that your logic takes from its clock to the unit's pin, and an output delay
is the time that your logic needs from the unit's pin to its own register.
Your logic must stay within the ranges below, at both corners. Every port
is driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF in the unit's
analysis.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``fill_*``
     - ``core_clk``
     - 0 to 400 ps
     - 0 to 400 ps
   * - ``result_*``
     - ``core_clk``
     - 0 to 450 ps
     - 0 to 450 ps
   * - ``axil_*``, ``irq``
     - ``lite_clk``
     - 0 to 1.0 ns
     - 0 to 1.0 ns
   * - ``core_rst_n``
     - ``core_clk``
     - 0 to 500 ps
     -
   * - ``lite_rst_n``
     - ``lite_clk``
     - 0 to 1.0 ns
     -

Scan
----

The unit has 35 scan chains, all shifted at 100 MHz. Chains 0 to 31 belong
to the tiles (chain c of tile t is chain ``4t + c``), chains 32 and 33 to
the top's core-domain logic and chain 34 to the AXI4-Lite logic. Every scan
flop drives the chain from its inverting output, so a bit that passes a
chain of n flops comes out inverted when n is odd. The chain lengths are
reported by the scan run and are not measured yet. Hold ``scan_en`` at 0 in
functional mode.

Power
-----

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M9 and M8
     - the unit's mesh, fed at the bumps
   * - M7
     - straps over the tiles, joined to each tile's M6 supply pins
   * - M1 to M6
     - the top's own grid in the strip, and the grid inside each tile

The unit takes its supply from bumps on a 50 um grid for each rail,
measured from the die's lower-left corner. VDD bumps sit at x = 25 + 50i
and y = 25 + 50j um (i from 0 to 7, j from 0 to 5, 48 bumps), and VSS
bumps at x = 50 + 50i and y = 50 + 50j um (i from 0 to 7, j from 0 to 4,
40 bumps). Each bump is a 16 um pad. The M9 and M8 mesh of each rail
runs under its bumps as bundles of five 1.6 um lines on a 4 um pitch,
centred on the bump, so a pad covers the three middle lines of the M9
bundle and part of the outer two. Each VSS bundle has one more 1.6 um line
on either side, in the middle of the gap to the next VDD bundle, and three
VSS lines run along the die's lower edge on M8 and along its left edge on
M9 (x = 4.4, 8.4 and 12.4 um), so M8 and M9 are filled with supply lines
on a pitch of about 4 um across the whole die, and the chip can route
nothing of its own there. The unit's drop analysis feeds each
bump at nine points, on the three middle M9 lines at the bump's y and
4 um above and below it, within the pad's central 8 um; the points are
written by ``scripts/bump_sources.py`` into ``signoff/svu_top.toml``. The unit's static drop is at most 3% of the supply from its bumps to
any cell (2% in the top and 1% in a tile). Your chip grid above the bumps
comes on top of that. The analysis counts 5 mW for each 256x128 SRAM and
3 mW for each 256x64 SRAM, 36 mW in all. The power of the whole unit comes
from the workload run.

Hand-off views
--------------

``make handoff RUN=R15`` gathers every view of both final databases in
``build/handoff``, reads them back and lists them in ``MANIFEST.csv`` with
the size, the SHA-256 digest, the commit and the run of each. A folder
without the manifest is an incomplete hand-off. None of the views is
committed apart from the pin order.

.. list-table::
   :header-rows: 1

   * - View
     - ``svu_tile``
     - ``svu_top`` (the unit)
   * - GDS
     - ``svu_tile.gds``
     - ``svu_top.gds``, with the tile merged
   * - LEF (block abstract)
     - ``svu_tile.lef``
     - ``svu_top.lef``
   * - Liberty
     - ``svu_tile_slow.lib``, ``svu_tile_fast.lib``
     - ``svu_top_slow.lib``, ``svu_top_fast.lib``
   * - netlist
     - ``svu_tile.v``
     - ``svu_top.v``
   * - SPEF
     - ``svu_tile_slow.spef``, ``svu_tile_fast.spef``
     - ``svu_top_slow.spef``, ``svu_top_fast.spef``
   * - SDC
     - ``svu_tile_func.sdc``, ``svu_tile_scan_shift.sdc``
     - ``svu_top_func.sdc``, ``svu_top_scan_shift.sdc``
   * - south-edge pin order
     -
     - ``pin_order_svu_top.csv``

Every Liberty view is written in an OpenROAD session with one corner
loaded, and without the SDC's driving cells. A view written with several
corners loaded carries the slow clock-to-output at the fast corner, and a
driving cell adds its delay to every arc, and both would hide hold in your
chip's timing. ASAP7 has one set of extraction rules, so the two SPEF files
of a level differ only in their date line. Each SDC is the mode's
constraints as the sign-off run reads them, written out by OpenSTA on the
extracted final database, so the port budgets' reference pins are named.

``scripts/check_views.py`` then reads the views back. It checks that the
LEF size matches the die in the DEF and the GDS, that every LEF pin
rectangle is in the GDS at the same place with its label and that the GDS
has no other pins, that every GDS cell has shapes, and that each Liberty
has every port of the netlist with the arcs of its kind (clock tree arcs
on clocks, setup and hold on inputs, clock-to-output on outputs). It fails
on a view it cannot read.

The kit has no layout for its fakeram macros. The GDS therefore holds the
eight SRAMs as empty cells of the right size and pins, and you must merge
real memories of the same outline and pins before tape-out.

Build repeatability
-------------------

The flow pins the thread count of every stage (ten for the tile, 14 for
the top) and keeps each stage's inputs in its stamp, so that a stage runs
again only when an input changed. Even so, two builds of one commit on two
machines of the same kind do not give the same top. Release 1.0's build
commit, rebuilt on a second machine of the same kind (which the project did
not run itself), missed setup at SS by 5.9 ps where run R20 met it by
5.9 ps, and its array skew read 108.5 ps where R20's read 97.9 ps. Between
two builds of one commit, the top's setup at SS therefore moved by 11.7 ps
and its array skew by 10.6 ps.

The same commit was built again here, stage by stage, and its outputs were
compared with that rebuild's SHA-256 digests:

* The tile repeats. Synthesis and every database up to the clock tree
  stage are equal byte for byte, and so are the final DEF, the final
  netlist, the LEF and the three Liberty views. The databases from global
  route on differ only in the order in which pin access points are stored:
  two runs of the tile's global route stage here, from the same database,
  gave the same cells, places and route guides, and their files still
  differed.
* The top's synthesis and every database up to the clock tree stage are
  equal byte for byte. Later runs of the clock tree stage here, some side
  by side on a loaded machine, gave the same cells and places each time,
  but its last step, ``optimize_mirroring``, flipped a few instances
  differently (2 to 4 of about 44,000).
* The top's global route stage is the first whose inputs are equal and
  whose output differs. Run twice here from the same clock tree database,
  it gave the same cells, places and route guides both times and -20.0 ps
  of setup at SS, where the second machine's gave -22.6 ps. The stage
  repeats on one machine, so the cause is not the order of threads or of
  files. The project's scripts at that stage read no unsorted list. The
  result depends on the machine's processor inside the tools (this machine
  has an AMD EPYC processor, the second an Intel Xeon), and was not traced
  further, since only one of the two machines could be run. Every later
  stage works on a different layout from there on.

The difference is the tools', so a layout is closed only with margins
that cover it (Specification, Closure margins): at least +10 ps of setup
and +5 ps of hold at sign-off's count at both levels, and at most 85 ps of
array skew.

Estimates
---------

The fakeram Liberty views exist at the typical corner only. Their instances
are timed with a 10% derate at SS and FF, so every timing figure on a path
through an SRAM is an estimate, and so is every power figure that uses the
SRAMs. Figures that rest on these views, or on the tile's abstract, are
marked as estimates wherever they are reported.

Software
--------

A product runs in this order:

#. Pack the weight matrix into a weight image with the project's packer. It
   refuses an image in which a lane needs more than 256 rows (512 bytes).
#. Fill the weights. Write ``FILL_TARGET`` = 0 and ``FILL_ADDR`` = 0, then
   send three beats for every image row.
#. Fill the activations. Write ``FILL_TARGET`` = 1 or 2 and ``FILL_ADDR`` =
   0, then send ``COLUMNS/16`` beats (four 64-bit words a beat, token 0 and
   token 1 of each chunk in turn).
#. Write ``COLUMNS``, ``STREAM_ROWS``, ``ACT_SELECT`` and ``IRQ_ENABLE``.
#. Write 1 to ``CONTROL.START``. An OKAY response means that the product
   has started. SLVERR means that it was refused, because the core is not
   ready, a product is running, or the parameters are illegal (then
   ``STATUS.ERROR`` is set).
#. Wait for ``STATUS.DONE``, or for ``irq`` with ``IRQ_ENABLE`` bit 8 set.
#. Take the 12 result beats from the result port. They leave as the product
   ends, so the receiver must accept them for the product to finish.
#. Write 1 to ``STATUS.DONE`` to clear it.

You can fill the other activation buffer while a product runs, which hides
the fill time. A fill to the weights or to the running product's buffer
waits until the product ends. Never start a product while a fill packet to
its buffer or to the weights is still open, because the product would read
partly written data. Once the last beat's handshake has taken place you can
start at once, because the product waits until the fill unit has written
that packet. After ``STATUS.ABORTED``, send again any fill packet
that the core reset cut, then start the product again.
