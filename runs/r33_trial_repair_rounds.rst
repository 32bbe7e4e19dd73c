r33: trial of repeated slew repair after legalisation, on r32's top base
=======================================================================

The top of run r32 failed sign-off's slew check on one repeater chain:
``g_deskew[0].u_deskew/wire15553``, an ``sg13g2_buf_1`` that the ECO's last
slew repair had added, was legalised 690 um from its load, and sign-off read
1.023 ns at ``wire14805/A`` (limit 1 ns). This trial changed the top's ECO
(``flow/dwarka_tqa/eco.tcl``, working tree after commit f08dad3) so that
the slew and load repair after legalisation and the legalisation alternate
until a repair changes no cell, four rounds at most. It ran on r32's own
top base, sign-off parasitics and channel views, in a build folder of its
own (flow variant eco8), at six threads through the final report.

::

    eco.tcl: slew and load repair after legalisation: round 2 changed no cell
    clock_trunks dwarka_tqa: FAIL, 612 trunks, 14 failing
    fail slew/func/slow_1p08V_125C: 2 pins over; worst g_deskew[0].u_deskew/wire14805/A 1.023 ns (at most 1), g_deskew[0].u_deskew/wire15553/X 1.019 ns (at most 1)

The second repair found nothing to do, and the route gave the same chain
the same slew as r32. That repair runs between ``global_route
-start_incremental`` and ``-end_incremental``, so it reads the nets'
estimate from before the legaliser moved ``wire15553``; it does not see the
long net. The change was not kept. A repair that reads the routes after
``-end_incremental`` is the next thing to try.

The trunk check gave the same fourteen nets as r32, so on one base the
trunk misses do not move with the ECO's later steps.

Not run: the rest of sign-off and the own checks.
