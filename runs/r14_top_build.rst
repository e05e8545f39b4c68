Top build with the new clock tree and the stream slices
=======================================================

Run R14 built the top from synthesis at commit ``e74c6d9`` against the
views of the tile's run R13, at 14 threads. It took the register slices
at the fill and result ports (``0fd403f``), the new clock tree stage, the
scan data budgeted at the shift period in the flow's SDC, activation SRAM
1 one M4 track above SRAM 0, and the incremental route ECO stage. It was
stopped in the detailed route, and its global route is what it decided.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup WNS at SS
     - Hold WNS
   * - synthesis to placement
     - 12 min
     - +22.3 ps (ideal clocks)
     - -95.5 ps (ideal clocks)
   * - clock tree
     - 6 min
     - -17.0 ps
     - +8.1 ps
   * - global route
     - 92 min
     - -159.2 ps
     - -5.6 ps
   * - detailed route, stopped in its second pass
     - 49 min
     - 
     - 

The clock tree stage did what its trial on R12's placement did. Before
balancing, the 699 leaves of ``core_clk`` (the top's leaf nets and the
tile pins with the tiles' insertion added) lay between 241.9 and 419.4 ps
at SS; five rounds of delay cells brought them to 407.4 to 426.7 ps, and
the stage's model of the array's spread gave 43.9 ps with the register
tree 12 ps later. ``lite_clk``'s leaves came to 417.2 to 421.6 ps against
a target of 431.2 ps. The SRAM clock pins went on free leaves of the
register tree.

The global route is where the run went wrong. The router needed 35 extra
passes (R12: 21) and 38 minutes to end at 0 overflow, with 713,263 um of
wire against 539,322 um in R12 and 534,296 um in the clock tree trial on
R12's placement, although the placement's wire estimate (430,345 um) was
within 3% of R12's. Slew repair then found 526 violations (R12: 113) and
inserted 1,426 buffers, setup repair started from -1,308.5 ps, and the
stage ended at -159.2 ps:

::

    setup WNS -159.2 ps, TNS -2187.3 ps
    hold WNS -5.6 ps at both corners, propagated clocks
      -159.2  u_sequencer.active$_SDFFE_PP0P_/QN  ->  u_sequencer.control_segments[0]$_DFFE_PP_/D
       -73.8  u_registers.stream_rows[0]$_SDFFE_PN0P_/QN  ->  u_sequencer.control_rows[9]$_DFFE_PP_/D
       -62.4  core_rst_n  ->  u_weight_feeder.rows_sent[5]$_SDFFE_PP0P_/D

Comparing each net's route guides with its pins' bounding box on the
global route's database (a probe script, not committed) found the detours:
read-data nets of weight SRAM 2 (``read_data[21]`` to ``[27]``) took about
500 um of guides for 87 to 90 um of span, next to the SRAM's lower pin
edge at x = 190 um, and other nets in the channels between the SRAMs'
pin edges took two to four times their span. The two port slices'
1,058 flops stood in exactly those channels (x = 49 to 184 um and 174 to
292 um, y = 12 to 42 um), beside the ports that they serve. With
placement parasitics the worst path above is -46.5 ps, so most of its
miss is detour.

The detailed route started anyway, and ran its first pass in 34 minutes
(9,115 violations) and 30% of its second in 13 more (6,326 left). At that pace it
would have ended past the time left for the ECO stage, the GDS and a
sign-off run, so it was stopped. The next build keeps a 5 um corridor
beside each SRAM's pin edge free of placed logic (soft blockages in the
floorplan, run R15).
