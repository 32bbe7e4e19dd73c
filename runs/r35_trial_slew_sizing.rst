r35: trial of slew sizing on the legalised routes, on r32's top base
====================================================================

After trials r33 and r34, this trial changed the top's ECO (working tree
after commit 42fe4ed) so that the second ``repair_design`` after
legalisation is gone and, once the incremental route has ended, the driver
of each signal net with a pin over 0.6 ns of estimated slew (40% under the
grade's 1 ns) is sized up one drive step a round, with no cell added, until
a round finds none. It ran on r32's own top base, sign-off parasitics and
channel views in a build folder of its own (flow variant eco10), at eight
threads, through the final report, then the trunk check and sign-off's
parasitics and electrical checks::

    eco.tcl: slew round 1: 5 drivers to size, 25 pins over 0.60 ns behind a driver that cannot grow
    eco.tcl: wire15800 sg13g2_buf_8 -> sg13g2_buf_16 (0.660 ns)
    eco.tcl: slew round 2: 0 drivers to size, 31 pins over 0.60 ns behind a driver that cannot grow
    clock_trunks dwarka_tqa: FAIL, 612 trunks, 10 failing
    fail slew/func/slow_1p08V_125C: 2 pins over; worst g_deskew[0].u_deskew/wire14805/A 1.047 ns (at most 1), g_deskew[0].u_deskew/wire15553/X 1.043 ns (at most 1)

The same repeater, ``wire15553`` (an ``sg13g2_buf_1`` that the first repair
at global route adds, not the second), failed again, at 1.047 ns. The
sizing pass read its net under 0.6 ns. The ECO's estimate on the global
routes takes the platform's wire figures: a least-squares fit of the base's
wires to sign-off's extraction (slow corner, 12,520 signal nets over 20 um)
gives 0.185 fF/um on Metal5 where the platform has 0.086, 0.207 on Metal4
against 0.166, 0.44 ohm/um on Metal2 against 2.5, and 20 ohm a via against
2. Trial r36 takes the fitted figures. Not kept alone.

Not run: the rest of sign-off and the own checks.

The picture r35_dwarka_tqa.png is this trial's top, drawn by
scripts/layout_picture.py from its final database.
