Outline and pin order
=====================

Frozen at commit: ``c60cf16``

The tables below are the RTL freeze record of the layout. They give the die
and core boxes of both levels, the tile's signal pins on each edge, the
top's strip below the tile array, where each of the eight tiles and eight
SRAMs is placed and in which orientation, and the order of the top's
south-edge pins from west to east. The fabric router that abuts the south
edge must follow the same order, so it is handed over with the other views
(Integration, South-edge pin order). Origins are the lower left corner of
the placed outline, and every figure is in um, to 1 nm. Until the freeze
was declared, the tables showed the latest placement of each level. They
now come from the routed layouts of runs R13 and R15. Since the freeze,
one row has changed: activation SRAM 1 sits one M4 track (48 nm) higher,
at y = 45.504 um, to clear the router's spacing marker at its pins (Design
review, LR-13). The boxes, the tiles and every pin are as frozen.

Writing the tables
------------------

The tables are generated from the flow's databases by
``flow/scripts/write_outline.tcl``. You rewrite them with:

.. code-block:: sh

   make outline

Each level is read from its final database (``build/flow-tile/final.odb``,
``build/flow-top/final.odb``) when it exists and from the placed database
(``6_place.odb``) otherwise. After the freeze, you rewrite the tables only
for a change to the outline or the pin order that the owners of the fabric
router have accepted.

Checking a layout
-----------------

.. code-block:: sh

   make check-outline

The check rebuilds the tables from the same databases and compares them
with the committed ones, row by row, apart from the comment at the head of
each file. A moved or reordered pin of the top, a tile pin that changes
edge, a changed box or a moved or turned macro fails the check, which
prints the first 20 differing rows with their line numbers. A missing
database or table file fails too. The tile's pins are counted, not listed,
because the floorplan and pin line-up checks cover where they sit.

To see the check fail, copy ``doc/outline_svu_top.rst`` to a file of your
own, swap the port names of two rows in the pin order, and run the script
with ``STAGE_INPUT=build/flow-top/6_place.odb``, ``OUTLINE_FILE`` set to
your copy and ``OUTLINE_CHECK=1``. It reports both rows and exits with 1.

.. include:: outline_svu_tile.rst

.. include:: outline_svu_top.rst
