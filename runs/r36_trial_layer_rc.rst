r36: trial of layer RC fitted to sign-off's extraction, on r32's top base
=========================================================================

The change of trial r35, and in the top's ECO each scene's layers take the
wire figures that ``flow/layer_rc.py`` fits to sign-off's extraction of the
base (working tree that became commit ec80d79). It ran on r32's own top
base, sign-off parasitics and channel views in a build folder of its own
(flow variant eco11), at eight threads, through the final report, then the
trunk check, sign-off's parasitics, electrical, slack and corners checks
(``--only``), and the project's flat timing check on that extraction with
r32's channel::

    layer_rc.py: slow_1p08V_125C.spef: 12520 nets; pF/um Metal2 1.9568e-04 Metal3 1.8533e-04 Metal4 2.0707e-04 Metal5 1.8529e-04 (median error 11.2%); ohm/um Metal2 0.4393 Metal3 0.4401 Metal4 0.4393 Metal5 0.4399, via 20.08 ohm (median error 0.1%)
    [INFO RSZ-0034] Found 330 slew violations.
    [INFO RSZ-0038] Inserted 88 buffers in 150 nets.
    tqa_move_onto_rows: 2 cells moved onto rows
    eco.tcl: slew round 1: 2 drivers to size, 32 pins over 0.60 ns behind a driver that cannot grow
    eco.tcl: slew round 2: 0 drivers to size, 32 pins over 0.60 ns behind a driver that cannot grow
    PASS  electrical   19 of 19 items passed, 83 s
    PASS  slack        39 of 39 items passed, 86 s
    figures: period_ns=7.272 setup_slack_ns=0.52693 hold_slack_ns=0.090969
    PASS slow func kit setup: WNS 0.328 ns, TNS 0.000 ns, worst at u_ch3/u_measure/g_slot[3].duration_q[4]$_SDFF_PP1_/D
    PASS fast func kit hold: WNS 0.026 ns, TNS 0.000 ns, worst at u_ch3/u_former/qual_pos[1]$_DFF_PN0_/SCD
    flat_timing dwarka_tqa: PASS
    clock_trunks dwarka_tqa: FAIL, 612 trunks, 11 failing

With the fitted figures the repair at global route sees 330 slew misses
(178 on the platform's figures), and with the lower resistance it needs
fewer long-wire repeaters: the legaliser moved 2 cells onto rows (21 in
r35). Sign-off's slew passes, setup is +0.527 ns and hold +0.091 ns (r32:
+0.113 and +0.079), and flat timing passes all sixteen scenes, the slow
setup with the kit's Liberty 0.1.4 at +0.328 ns (r32: -0.100 ns at
``u_log/spare_data_q[10]``). The trunk check still fails, 11 of 612: eight
two-pin links with 10.1 to 57.1 um off Metal4 and Metal5 (10 um allowed)
and three three-pin tree nets with 20.3 to 37.0 um (15 um allowed). Kept as commit ec80d79 and built as run r37.

Not run here: DRC, LVS and the rest of sign-off, and the other own checks
(run r37 runs them on the committed build).

The picture r36_dwarka_tqa.png is this trial's top, drawn by
scripts/layout_picture.py from its final database.
