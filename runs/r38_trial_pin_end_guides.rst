r38: trial of trunk guides only at the pins' facing ends, on trial r36's route
===============================================================================

Of trial r36's eleven trunk misses, eight are two-pin links. In
``delaynet_48_clk_core`` (57.1 um off Metal4 and Metal5) the global route
gives the driver's routing cell, which holds the west part of its
``sg13g2_buf_16`` output comb, whole Metal1 to Metal3 guides; the comb's
end that faces the load lies in the next cell, which has only Metal4. The
guide cut of ``flow/trunk_guides.tcl`` finds no lower guide round that end,
so it keeps the whole cell, and the detailed router runs the link on Metal2
and Metal3 from there.

This trial took trial r36's ECO database (``5_1_grt.odb`` of variant
eco11, commit ec80d79's ECO) and, in a script of its own, dropped each
lower guide of one routing cell that lies on a trunk pin's body but on no
pin's facing end, and gave each facing end Metal2 and Metal3 guides of 1 um
round it (398 guides dropped, 389 added). The route step (variant eco12,
six threads) stopped at once::

    [ERROR DRT-0218] Guide is not connected to design for net delaynet_48_clk_core
    Error: detail_route.tcl, 54 DRT-0218

on 92 trunk nets. The added end guides do not join the Metal4 guides
where the end's routing cell holds none, so the guides fall apart. Not
kept; a form that also extends the trunk's Metal4 guide over the facing
end's cell is not tried yet.

Not run: the route, the trunk check and sign-off.
