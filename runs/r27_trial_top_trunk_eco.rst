r27: the top's trunk fixes of commit 440a857, a trial of the ECO to detailed route
==================================================================================

Run r26 left 17 of 572 top trunk nets failing the trunk report. We read
their routes and guides and found three causes:

* ``clk_ro`` (36.0 um off the trunk layers) had been given two diodes by the
  flow's antenna repair after the detailed route, which routes the nets it
  repairs from a fresh global route, whose guides undid the ECO's cut ones.
* ``clknet_1_0_0_clk_core_vertical13488_regs`` (163.0 um on Metal2 and
  Metal3) had a 136.8 um Metal2 guide from the ECO's global route, and its
  buffer ``clkbuf_2_1_0`` stood 8 um from its base place. No other trunk
  had a lower guide over more than one routing cell, except ``clk_ring``'s
  8.2 um.
* The two-pin links (10.0 to 12.3 um) join a ``sg13g2_buf_16`` output to
  the next buffer of a chain in the neighbouring row. The cut guide covered
  the whole 7.4 um output comb, and the router drew about 8 um of Metal3
  along it.

Commit 440a857 holds the trunk nets' cells through the ECO's repair at
global route, cuts each trunk pin's lower guides round the end that faces
the net's nearest other pin (top only, ``TRUNK_GUIDES_PIN_ENDS``), and
after the flow's antenna repair cuts again the guides of any trunk whose
Metal4 and Metal5 guides are one routing cell wide, and routes it again.
This trial ran the ECO and the detailed route on r25's routed base at eight
threads, in flow variant ``eco3`` of the working build folder::

    trunk_guides.tcl: 3008 Metal2 and Metal3 guides of 572 trunk nets cut to their pins
    [INFO GRT-0015] Inserted 66 diodes.
    trunk_guides.tcl: 6 Metal2 and Metal3 guides of 1 trunk nets cut to their pins
    antenna_pins.tcl: trunk clk_ro routed again on cut guides
    antenna_pins.tcl: 29 diodes in 3 rounds
    clock_trunks dwarka_tqa: FAIL, 572 trunks, 12 failing

The detailed route ended with no violations.

======================================  ============  ============
Top trunk misses                        r26           r27
======================================  ============  ============
Failing trunk nets                      17 of 572     12 of 572
``clk_ro`` and ``delaynet_25_clk_ro``   36.0, 43.7    pass
Vertical channel trees (Metal2 runs)    3             2
Two-pin links over 10 um                10            10 (10.0 to 12.3 um)
======================================  ============  ============

The hold on the tree's cells did not keep ``clkbuf_2_1_0`` in place. It
had already moved before the repair at global route, between the ECO's
first legalisation and that repair. The global router's antenna repair,
which places its diodes in that interval, is the likely cause, and the
Metal2 guide of 136.8 um came with the move. The next form holds the
tree's cells from the first legalisation on. The pin ends shortened the links' Metal3 but not below the
allowance: the two buffers of each link stand in neighbouring rows, and
the shortest route between their pins with the vias' jogs is near 10 um.

A first form of this trial left out the flow's antenna repair after the
detailed route and let ``flow/antenna_pins.tcl`` give every diode. It
stopped in the fourth round on ``u_regs/_981_/A1``, whose router ratio on
Metal2 stayed at 201.5 after two diodes beside it, so that form was
dropped.

Not run: fill, final report, GDS, parasitics, sign-off and every other
check of this trial.
