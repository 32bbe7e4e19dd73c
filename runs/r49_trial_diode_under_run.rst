r49: trial of a repeated antenna diode placed under the gate's Metal2 run
==========================================================================

Trial r48's route step stopped in ``flow/antenna_pins.tcl``: after the
diodes ``antenna_pin_12``, ``_28`` and ``_29`` beside ``u_regs/_670_``, its
pin ``A1`` still read a router ratio of 185.5 on Metal2, over the script's
90% margin of the plain limit of 200. The database that the trial variant
``eco21`` wrote at the stop shows the net ``u_regs/deskew_q[19]``:

* the gate pin joins a Metal2 run at x 1,504.32 um that rises from y 935.76
  to 1,139.04 um (about 205 um, with two 0.48 um jogs) toward the net's
  flop and other loads at y 1,142 to 1,189 um;
* each diode, placed in the gate's row or the row above it and moved by the
  legaliser 5 to 9 um west of the run, is reached by a short Metal2 stub and
  a horizontal Metal3 wire that drops onto the run by a Via2, so for the
  kit's deck and the router the diode counts from Metal3 up and the Metal2
  run stays without diffusion.

A first change put a repeated diode in the neighbouring row on the side of
the net's other pins. On the same stopped database (flow variant ``eco22``
of the trial build folder, the route step's script sourced in a session
that loads it) the legaliser moved each such diode west again, and the pin
stayed at 186.2, 188.1 and 186.2 over three rounds.

Commit cd00ce3 places a repeated diode under the run itself: where a gate
pin's net already holds one of the script's diodes and the pin is still
over the margin, the script walks the net's Metal2 wire from the pin, takes
the rectangles that touch it, and puts the diode at the free place nearest
to the pin in a row that an upright piece of the run crosses, with its
anode under the run's centre line. A gate pin seen for the first time gets
its diode beside it as before, so a level whose diodes all work in the
first round (the channel of release 1.3: 6 diodes, none repeated) routes
as before. On the same stopped database::

    antenna_pins.tcl: round 1 read 55516 gate pins, 1 at or over 90% of the limit
    antenna_pins.tcl: antenna_pin_30 goes under the gate's Metal2 run at (1503.36, 956.34)
    antenna_pins.tcl: diode antenna_pin_30 at u_regs/_670_/A1 (net u_regs/deskew_q\[19\]), router ratio 186.2, pin ratio 3.0, Metal2
    antenna_pins.tcl: round 2 read 55516 gate pins, 0 at or over 90% of the limit
    antenna_pins.tcl: 1 diodes in 1 rounds
    trunk_reroute.tcl: round 1: 58 trunk nets, 78863 blockages
    trunk_reroute.tcl: round 2: 2 trunk nets, 2835 blockages
    trunk_reroute.tcl: round 3: 1 trunk nets, 2520 blockages
    trunk_reroute.tcl: 1 trunk nets still run on Metal2 or Metal3 after two rounds

The clock trunk report on that database (``scripts/checks/clock_trunks.py``
on ``5_2_route.odb``) fails one of 612 trunk nets::

    FAIL g_deskew\[2\].u_deskew/t3_clk: Metal2 0.4, Metal3 17.3, Metal4 34.9, Metal5 151.4 um; rule clock_trunk (Metal4 0.40/0.42, Metal5 0.40/0.42); has 17.7 um off Metal4 and Metal5, over 10.0 um of stubs for 2 pins

Both ``clk_ring`` links of release 1.3's misses pass there
(``delaynet_9_clk_ring``: pins 7.3 um apart, 2.9 um of Metal2;
``delaynet_11_clk_ring``: 2.9 um of Metal2). The one miss
is a different net: the clock gate's output ``g_deskew[2].u_deskew/t3_clk``,
166 um from ``u_t3_gate`` to its root buffer, leaves Metal5 for a 15.8 um
Metal3 piece at y 575.4 um (x 1,211.0 to 1,226.9 um) in the middle of its
run; in release 1.3 the same net passed (Metal2 1.3, Metal3 0.5 um).

A further test, the trunk rerouting sourced with five rounds in a session
that loads this database, is not a valid test: in a fresh session the
router reroutes the trunks' own jogs (as in trial r41) and stopped with
unvisited pins on some 30 clock nets. It was stopped and is not taken into
account.

The sequence of this trial (three diodes beside the gate, then one under
the run, on a database routed once) differs from what the route step does
on the ECO's database, so its trunk figure does not predict a release.
Not run: fill, final report, GDS, parasitics, sign-off and every other
check of this trial.
