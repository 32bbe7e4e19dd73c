r48: trial of short trunk links by true pin distance, mirrored cells and released chain buffers
===============================================================================================

Release 1.3's top (commit 46b333a, run r47) left two of 612 trunk nets over
the trunk report's allowance, both in the ``clk_ring`` delay chain that the
tree builder stacked in one column at the west end of its rows (x 1,485.6
um, rows y 914.76 to 945.00 um):

* ``delaynet_11_clk_ring``: the two buffers in neighbouring rows at the same
  x, their pins 9.95 um apart (a ``sg13g2_buf_16`` has its output 4.47 um
  and its input 10.85 um from its west edge), 10.1 um of Metal2 and Metal3;
  no place within 7 um was free, since the rows end at the column and the
  places beside it hold the chain's other buffers.
* ``delaynet_9_clk_ring``: the ECO's free-site cost, which counted a step
  across the rows four times, put the load in its driver's row east of it,
  18.4 um from the driver's output (9.9 um before), and the router ran the
  link 18.7 um on Metal3.

Commit 254820e changed the ECO's placement of short links: the cost is the
true distance between the pins, a cell may be mirrored about its vertical
axis where that brings its pin nearer (``MY`` in an R0 row, ``R180`` in an
MX row; the cells' LEF allows it), the reach where room is made is 7.5 um
(on release 1.2's top every link under 7.9 um passed), and the buffers of
links not placed yet count as cells that may be released. Run on release
1.2's base database in a session of its own (the ECO's placement steps
only), the placement left no link between 7.7 and 25 um (release 1.3's
run the same way, left four at 9.6 to 12.0 um and seven at 18.2 um).

It was built in a clean clone of 254820e whose build folder was a copy of
release 1.3's (the ECO and everything after it redone, eight threads)::

    eco.tcl: 170 buffers moved beside their drivers on short trunk links (88 where 176 cells made room), 4 left
    antenna_pins.tcl: round 1 read 55516 gate pins, 27 at or over 90% of the limit
    antenna_pins.tcl: round 2 read 55516 gate pins, 1 at or over 90% of the limit
    antenna_pins.tcl: diode antenna_pin_28 at u_regs/_670_/A1 (net u_regs/deskew_q\[19\]), router ratio 186.8, pin ratio 3.0, Metal2
    antenna_pins.tcl: round 3 read 55516 gate pins, 1 at or over 90% of the limit
    antenna_pins.tcl: diode antenna_pin_29 at u_regs/_670_/A1 (net u_regs/deskew_q\[19\]), router ratio 185.5, pin ratio 3.0, Metal2
    antenna_pins.tcl: round 4 read 55516 gate pins, 1 at or over 90% of the limit
    Error: detail_route.tcl, 73 antenna_pins.tcl: 1 gate pins still at or over the margin after three rounds

The route step stopped (25 min 27 s); no trunk figure was read, since the
step writes no database when it stops. The same route step, run again on
the ECO's database in flow variant ``eco21`` of the trial build folder with
a wrapper that writes the database when the step's script stops, ended the
same way (26 min 25 s). The router's antenna report of that database for
``u_regs/deskew_q[19]`` (210 um from its flop at y 1,146 um to
``u_regs/_670_`` at y 935.5 um) shows why the diodes did not help: three
diodes stand 4.3 to 8.3 um from ``_670_/A1`` (``antenna_pin_12``, ``_28``
and ``_29``), but at that pin the Metal2 ratio is 186.24 against a plain
limit of 200 and the diffusion counts only from Metal3 up (required ratio
133,572 on Metal3): the router joined the diodes to the net above the pin's
own Metal2 run, so none of them protects it. The ratio is under the limit;
``flow/antenna_pins.tcl`` stops at 90% of it by design.

What follows: the weakness is in ``flow/antenna_pins.tcl``, which leaves a
diode's joint to the router, whose costs do not follow the Metal1 and
Metal2 guides that it gives the diode (the same cause as the trunks').
That script serves the channel too, so a change would redo the channel's
route and every step after it; it was not changed in this session. Commit
2ca5e11 puts the ECO back to 46b333a's placement, which release 1.3 was
built with.

Not run: fill, final report, GDS, parasitics, sign-off and every other
check of this trial.
