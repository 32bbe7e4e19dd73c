r24: wider trunk guides on release 1.0's channel, a trial reroute
=================================================================

Release 1.0's channel fails the clock trunk check on two nets::

    FAIL clknet_2_0_0_clk_core_regs: Metal2 7.1, Metal3 46.1, Metal4 34.9, Metal5 42.7 um; ... has 53.2 um off Metal4 and Metal5, over 15.0 um of stubs for 3 pins
    FAIL clknet_2_3_0_u_detector\/c3_gclk: Metal2 24.8, Metal3 53.2, Metal4 92.8, Metal5 46.1 um; ... has 78.0 um off Metal4 and Metal5, over 45.0 um of stubs for 9 pins

Both nets join only ``sg13g2_buf_16`` pins, far from the SRAMs, and all of
their off-layer wire lies outside any guide, so pin access is not the
cause. The first net's Metal5 guide is one routing cell wide and sits over a
VSS and VDD strap pair, where the pads of the supply via stacks cut the
tracks at each TopMetal1 column. Only about three tracks there can take a
wire under the trunk rule, and another trunk and two signal nets share the
row. In the first two passes of the detailed router both nets stay on
Metal4 and Metal5; once spacing markers build up, a reroute on Metal3
outside the guide costs the router less than staying in the crowded row.

The fix widens each trunk's Metal4 and Metal5 guides by one routing cell on
either side, across the layer's direction, clipped to the die
(``flow/trunk_guides.tcl``). It was tried on a copy of the release's channel
ECO global route, rerouted with the flow's detailed route and filler-cell
steps at three threads, without the later antenna diode rule.

=================================  ============  ============
Figure                             r23           r24
=================================  ============  ============
Trunks failing the check           2 of 285      0 of 285
Trunk Metal2 and Metal3 wire       666.8 um      590.9 um
Detailed route violations          0             0
Total wire                         991,545 um    991,640 um
Router antenna repair              16 diodes     13 diodes
=================================  ============  ============

The closest trunk is now ``clknet_2_0_0_u_detector/c3_gclk``, with 40.6 um
off the trunk layers against 45 um of allowance (1.9 um in r23), so the
router's behaviour is not gone, only given room.

Not run: the metal fill, final report, GDS, sign-off and timing of the trial layout,
and any top route with the wider guides. The top's eleven misses are of
other kinds as well (Metal3 runs of the global router, two-pin links), which
this change does not address.
