r25: trial of the diode rule and the wider Metal4 obstructions, both levels
===========================================================================

This run tried the two changes after release 1.0 that reach the layout
through the ECOs and the channel's views: the diode rule in the ECOs'
detailed route (``flow/antenna_pins.tcl``) and the channel LEF's Metal4
obstructions widened by 0.075 um on each side (``flow/abstract_lef.py``).
It was built in the working build folder from the sources of commit
9e891b7, the channel from its synthesis and the top from its synthesis on
the new channel views, ECOs and GDS included. The wider trunk guides of run
r24 came later and are not in it. Sign-off was not run on it; the checks
below read sign-off's parasitics step and the project's own checks.

Diode rule
----------

The first form of the rule updated the global guides with an incremental
global route after placing the diodes. The second detailed route of the
channel's ECO then stopped::

    [ERROR DRT-0218] Guide is not connected to design for net clk_core
    Error: detail_route.tcl, 73 DRT-0218

The incremental route wrote new guides for the clock trunks, whose lower
guides the ECO had cut to their pins. The rule now adds Metal1 and Metal2
guides over the routing cells from each gate pin to its diode instead. The
second form left the nets' wires in place, and the router did not route to
the diodes: round 2 found the same five pins at the same ratios. Removing
each touched net's wire before the reroute fixed it::

    antenna_pins.tcl: round 1 read 42243 gate pins, 5 at or over 90% of the limit
    antenna_pins.tcl: diode antenna_pin_3 at u_ring/u_ram/hold7454/A (net wr_data\[4\]), router ratio 196.6, pin ratio 3.9, Metal3
    antenna_pins.tcl: round 2 read 42243 gate pins, 0 at or over 90% of the limit
    antenna_pins.tcl: 5 diodes in 1 rounds

At the top the rule added 26 diodes in two rounds (14 at Metal4, 5 at
Metal3, 7 at Metal2), and the detailed route ended with no violations. The
top's ECO detailed route took 29 min against 15 min in r23, on a machine
shared with the release run's checks.

Results
-------

=========================================  ===========================  ===========================
Figure                                     r23 (release 1.0)            r25
=========================================  ===========================  ===========================
Strict antennas, channel                   FAIL, 1 gate at 200.5        PASS, 0 items
Strict antennas, top                       FAIL, 1 top gate at 235.0    PASS, 0 items
Coupling check                             FAIL, 3 nets over 25%        PASS
Longest channel run beside a top wire      176.2 um                     2.3 um
Channel nets on the track beside a         15                           8
top wire
Largest added capacitance on a             18.88 fF                     8.43 fF
channel net
Worst setup change on a channel net        -62.8 ps                     -15.9 ps
Top global route overflow                  0                            0
Top detailed route violations              0                            0
Flat timing, slow ``func`` setup,          +0.232 / +0.377 ns           +0.048 / +0.153 ns
0.1.4 / 0.1.3
Flat timing, fast hold, 0.1.4 / 0.1.3      +0.019 / +0.041 ns           +0.013 / +0.033 ns
Clock trunks, channel / top                2 of 285 / 11 of 561         2 of 285 / 18 of 572
=========================================  ===========================  ===========================

From the coupling check::

    channel nets with added capacitance: 494, 146 of them by 0.1 fF or more, 8 on the track beside a top wire, 37 within two pitches of one
    longest run beside a top wire: u_ch2/smp_data[46], 2.3 um
    coupling dwarka_tqa: PASS

The wider obstructions do what they were meant to: the long runs beside the
channel's wires are gone and the check passes. Flat timing passes all
sixteen scenes, but with less margin than the release. The top was built
again from its synthesis on the new channel views, so its placement, tree
and repairs differ from r23's throughout; the worst setup path still ends
at ``u_earliest/u_t5_gate/u_gate/GATE``. The top's trunk misses rose from
11 to 18. Seven are long Metal2 and Metal3 runs of the trees in the
vertical channel, the top core and ``u_smp2``
(``clknet_1_0_0_clk_core_vertical13488_regs`` has 146.2 um of Metal2), and
eleven are two-pin links of 10.0 to 12.3 um against 10 um. The wider trunk
guides of r24 were not tried on them.

Not run
-------

* Sign-off, the clock slew, hold-area, IR drop and current density checks,
  the scan shift and the channels check were not run on this trial.
* The wider trunk guides (r24) are not in this run.
