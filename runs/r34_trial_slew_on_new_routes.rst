r34: trial of slew repair on the legalised routes, on r32's top base
===================================================================

After trial r33, a repair inside the incremental global route did not see
the net that the legaliser had lengthened. This trial changed the top's ECO
(working tree after commit 1b6650b) so that after the incremental route
ends, slew and load are repaired on the new routes in rounds of repair,
legalisation and incremental route, until a round's repair changes no
cell, three rounds at most. It ran on r32's top base in a build folder of
its own (flow variant eco9), the ECO at eight threads::

    [INFO RSZ-0034] Found 66 slew violations.
    [INFO RSZ-0038] Inserted 9 buffers in 67 nets.
    tqa_move_onto_rows: g_deskew\[0\].u_deskew/wire15865 moved 275.94 um
    tqa_move_onto_rows: 8 cells moved onto rows
    eco.tcl: slew and load on the new routes, round 1: cells changed
    [INFO RSZ-0034] Found 63 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 64 nets.
    tqa_move_onto_rows: 6 cells moved onto rows
    eco.tcl: slew and load on the new routes, round 2: cells changed
    [INFO RSZ-0034] Found 63 slew violations.
    [INFO RSZ-0038] Inserted 6 buffers in 64 nets.
    tqa_move_onto_rows: 6 cells moved onto rows
    eco.tcl: slew and load on the new routes, round 3: cells changed

On the routes of the legalised cells the repair finds 63 to 66 nets over
its 40% margin in every round. Each round it puts new repeaters on the
nets' routes over the partitions, and the legaliser moves them 200 to 276
um onto the nearest rows, so the rounds do not converge. The run was
stopped in its detailed route, its result unread, and the change was not
kept. The cause to remove is where the repair puts long-wire repeaters:
over a partition there is no row, and the move that follows undoes the
repair.

Not run: the detailed route's result, sign-off and the own checks.
