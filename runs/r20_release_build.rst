Clean-checkout build of 7e3587d (in progress)
=============================================

Run R20 is the next candidate build of release 1.0: a fresh clone of
commit ``7e3587d`` in a folder of its own, with an empty build folder,
running ``make signoff SIGNOFF_ARGS=--record``. It started at 21:56 on
21 December 2026. Such a build takes about 450 minutes (R18: 446), longer
than a working session can carry to a landed result, so it is carried
over two sessions: ``make`` resumes it from its saved stages, whose
stamps hold the hashes of their inputs.

What ran in the first session
-----------------------------

Both flows ran to GDS in 241 minutes: the tile's stages (detailed route
2,553 s at 10 threads) and the top's (detailed route 5,255 s, the three
ECO passes 1,208, 570 and 214 s, the layer stage 477 s, ``9_power_eco``
23 s, final 44 s, at 14 threads). Compared with the earlier builds:

* the tile's ``final.v`` is byte-identical to R18's, and its ``final.def``
  equal to R18's apart from the date line;
* the top's timing reports of ``9_route`` and the three ECO passes are
  byte-identical to R18's, and its ``final.v`` and ``final.def`` (apart
  from the date line) equal R19's.

``make signoff`` was then stopped by hand as the tile's sign-off run
began, so no sign-off run, own check, hand-off or ``--release`` run of
R20 has ended, and R20 has no figures of its own yet.

For the next session
--------------------

Commit ``327b3d6`` rewrote the loops of ``flow/svu_top/power_eco.tcl``
after R20 started. On R19's routed top the rewritten stage wrote a
byte-identical database, so a clone brought forward to it reruns
``9_power_eco`` and nothing after it. The rest of ``make signoff`` (both
sign-off runs, the final floorplan checks, line-up, scan shift, flat
timing, skew, outline) and then ``make handoff RUN=R20`` and ``signoff
run --release`` at both levels remain.
