r39: trial of trunk guides only at the pins' facing ends, second form
======================================================================

Trial r38 dropped a trunk pin's one-cell Metal2 and Metal3 guides that lie
on the pin's body but on no facing end, and the detailed route stopped with
DRT-0218 on 92 nets. This form (a script of its own, on the same ``5_1_grt.odb``
of trial r36, which equals release 1.1's ECO) drops the Metal1 guide of
such a cell too, which was left without a guide above it, and again gives
each facing end Metal2 and Metal3 guides of 1 um round it::

    pin_end_guides: 597 lower guides on pin bodies dropped, 389 pin-end guides added

The route step (variant eco13, eight threads) ran through its detailed
route, the antenna diodes' second route and the final report with no
DRT-0218 and no router violation left. The trunk check::

    FAIL clknet_0_u_smp2\/t2_clk: Metal2 41.6, Metal3 11.0, Metal4 49.1 um; ... has 52.6 um off Metal4 and Metal5, over 15.0 um of stubs for 3 pins
    FAIL g_evt\[3\].u_skid/clk_ro_vertical13721: Metal3 15.2, Metal4 187.3, Metal5 49.0 um; ... has 15.2 um off Metal4 and Metal5, over 10.0 um of stubs for 2 pins
    FAIL delaynet_57_clk_core: Metal2 7.7, Metal3 6.7 um; ... has 14.4 um off Metal4 and Metal5, over 10.0 um of stubs for 2 pins
    clock_trunks dwarka_tqa: FAIL, 612 trunks, 7 failing

Seven of 612 fail, against eleven on the same ECO database in release 1.1:
five two-pin links with 10.5 to 15.2 um off Metal4 and Metal5 and two
three-pin tree nets with 20.0 and 52.6 um. ``delaynet_48_clk_core`` (57.1
um in r37) and three other links pass now; ``clknet_0_u_smp2/t2_clk`` and
``delaynet_57_clk_core``, which passed in r37, fail. Not kept yet: the rule
is not in ``flow/trunk_guides.tcl``, and the trial's layout was not signed
off.

Not run: sign-off and the other own checks on this layout.

The picture r39_dwarka_tqa.png is this trial's top, drawn by
scripts/layout_picture.py from its final database.
