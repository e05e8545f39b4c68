Release build 1.0.1 (stopped)
=============================

Run R24 is the build of release 1.0.1 (issue 17): a fresh clone of
``/work/main`` in a folder of its own with an empty build folder. It
started at ``bfd1ff7`` on 23 December at 05:40 with ``make -f
flow/Makefile tile-abstract top-final`` and was fast-forwarded, each
time before the stages that read the changed files, to ``3f3547a``,
``c3ddd62`` and ``b0fb6ae`` (the leaf split back to R22's, the clock
pass ahead of the route's edits, the empty marker report). Every stage of
both levels ran with the flow inputs of ``b0fb6ae``. The flows reached
GDS at 09:56; the sign-off runs, the own checks, the hand-off,
``--release`` and the tag were never run. The build folder was lost
when the machine was replaced, and the RTL that R24 built has the three
faults of the fill and start path (Design review, FS-1 to FS-3), so R24
is not a release and was not signed off. Runs R25 and R26 build the
mended RTL (runs/r25_fill_start.rst). This record holds the flows only.

Flows
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Stages
     - Time
   * - ``svu_tile``, 10 threads
     - synthesis to GDS, then its LEF and Liberty at SS, TT and FF;
       detailed route 2,938 s, ECO passes 1,221, 555 and 323 s
     - 05:41 to 07:39, beside run R23 and its sign-off
   * - ``svu_top``, 14 threads
     - synthesis to GDS; global route 764 s, detailed route 3,905 s, ECO
       passes 743, 460 and 246 s, layer stage 343 s, clock ECO 375 s
     - 07:44 to 09:56, beside R23's checks and a CI run

The tile came out equal to R21's: the same final netlist and the same
DEF apart from its date line. The top's synthesis and its databases up
to placement (``6_place.odb``) have the same SHA-256 as R22's; from the
clock tree stage on they differ (``7_cts.odb``), as the clock tree
stage's last step has done before on a loaded machine (Integration,
Build repeatability). The flow's own counts at SS: detailed route +24.3
ps (R22 +22.6); the first ECO pass ended at -12.1 ps of setup and -20.4 ps
of hold on its rerouted wires (R22: +23.8 and -14.1 ps), the second at
+25.3 and +12.2 ps, the third at +25.3 ps and +10.0 ps of hold at FF;
after the layer stage +25.6 ps of setup and +10.0 ps of hold at both
corners.

The first ECO pass split nine slow clock leaves (R22: ten), seven of
them the result collector's words for tile 3, and the second two more.
The clock ECO, from its log:

::

    clock ECO: top registers 417.8 to 490.5 ps (SS), 258.4 to 306.4 ps (FF)
    clock ECO: tile pins 221.5 to 242.5 ps (SS), 162.6 to 182.0 ps (FF); array 108.3 ps (SS), 50.7 ps (FF) as built
    clock ECO: kept root SL, middle L, sides R, leaves SL (3 buffers swapped)
    clock ECO: tile pins 258.6 to 279.3 ps (SS), 176.8 to 196.3 ps (FF); top registers 417.8 to 490.5 ps (SS), 258.4 to 306.4 ps (FF)
    clock ECO: predicted array 72.7 ps (SS), 65.0 ps (FF)
    route ECO repaired slow corner:  setup WNS 26.2 ps  hold WNS 14.2 ps
    route ECO repaired fast corner:  setup WNS 228.8 ps  hold WNS 10.0 ps

As built, this top would have failed the array skew as R22 did (108.3
ps predicted at SS). ``9_route_markers`` found no marker (setup +26.2
ps, hold +10.0 ps). The array skew on sign-off's parasitics is not yet
measured.

``top_routed_r24.png`` is this top after routing, drawn by
``scripts/layout_picture.py`` from its final DEF. R23's layout is R22's
with four buffers swapped in place, so ``top_routed_r22.png`` stands for
it.
