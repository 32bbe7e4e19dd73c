r26: wider trunk guides on r25's top, a trial of the ECO to detailed route
==========================================================================

Run r24 cleared the channel's two trunk misses with Metal4 and Metal5 trunk
guides one routing cell wider on either side. This trial ran the top's ECO
again on r25's routed base, in a flow variant of its own (``eco2``), with
the wider guides of commit 8ddb1c0 and the diode rule, through the detailed
route only::

    trunk_guides.tcl: 3396 Metal2 and Metal3 guides of 572 trunk nets cut to their pins
    trunk_guides.tcl: 3644 Metal4 and Metal5 guides widened by a routing cell
    antenna_pins.tcl: 22 diodes in 2 rounds
    clock_trunks dwarka_tqa: FAIL, 572 trunks, 17 failing

The detailed route ended with no violations. The trunk check read the
detailed route's database (``5_2_route.odb``).

=========================================  ============  ============
Top trunk misses                           r25           r26
=========================================  ============  ============
Failing trunk nets                         18 of 572     17 of 572
Runs of 14 um or more off the layers       7             7
Two-pin links of 10.0 to 12.3 um           11            10
=========================================  ============  ============

The wider guides removed the misses at ``u_smp2``, the top core's
``clknet_3_3_1_clk_core_core13486_regs`` and ``clknet_4_9_0_clk_ro_core13491_regs``,
but new ones appeared on ``clk_ro`` (36.0 um off the trunk layers),
``delaynet_25_clk_ro`` (43.7 um) and two delay nets in
``g_deskew[3].u_deskew/u_t3_gate``. The three trees in the vertical channel
keep their Metal2 runs (163.0 um on
``clknet_1_0_0_clk_core_vertical13488_regs``), and the two-pin links of the
delay chains are untouched. At the top, the wider guides alone do not close
the trunk check. The Metal2 runs in the vertical channel and the two-pin
links need a fix of their own, at the tree's buffer placement or the lower
guides round each pin's access point.

Not run: fill, final report, GDS, sign-off and every other check of this
trial.
