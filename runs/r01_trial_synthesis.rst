Trial synthesis and the lane count
==================================

The first synthesis of the whole tile, at the planned eight lanes, decided
the lane count. It ran the stock synthesis of ``flow/svu_tile/config.mk``
on the RTL of commit ``c6597c2`` with ``LANES = 8`` (LVT, RVT and SLVT
cells, no ABC adder map, hierarchical).

.. list-table::
   :header-rows: 1

   * - Lanes
     - Tile cells
     - Tile cell area (um2)
     - Cells a lane, buffer included
     - Units shared by all lanes
   * - 8
     - 46,696
     - 5,794
     - about 4,150
     - about 13,500
   * - 6
     - 33,789
     - 4,401
     - about 2,870
     - about 16,600

The planned tile is about 25,000 cells. Eight lanes came out 87% over it,
mostly because of the lane stream buffers (about 1,740 cells each with
12-bit slots) and the butterfly. Six lanes is the nearest to 25,000 within
the allowed six to eight. At six lanes the slot is 16 bits, a whole number
of bytes, so the stream buffers are simpler, and the tile's cell area
(4,401 um2) comes within 3% of the 4,265 um2 that the planned 86 um by
87 um tile holds at 57%. Both counts are within the 1.5 times 50,000 that
the tile's limits allow.

The top's own logic at eight lanes was 19,612 cells without the eight
tiles and eight SRAMs (stock synthesis, the tile as a black box). Its
result collector shrinks with the lane count.

What followed
-------------

``LANES`` is 6 from commit ``5dd881f`` on. The interface, the models and the
test cases follow it. The performance model gives 350 cycles for the
benchmark at six lanes with the decoder it then assumed, and 357 with the
decoder that was built (``model/report.py``), against 380.

Not checked: the eight-lane count is for the RTL before the later timing
fixes in the lanes and stream buffers, so the two rows differ in more than
the lane count.
