r37: release 1.1 of the top
===========================

Release 1.1 of the top is commit ec80d79, with the channel of release 1.1
(commit 42b3750, run r32), whose stages'
inputs ec80d79 leaves equal in content, so they were not redone. It was
built in the clean clone of run r32 (``build/`` linked to an empty folder
there), fast-forwarded to ec80d79:

* ``make eco-dwarka_tqa views-dwarka_tqa`` (11:11 to 12:03 UTC) redid the
  top from its ECO on: ECO, detailed route (31 min 38 s at eight threads),
  fill, final report, GDS and the routed views. Every earlier stage of
  both levels was taken as built in r32, since no input of theirs differs
  in content (the content stamps). The ECO's log equals trial r36's line
  for line up to its last repair::

      layer_rc.py: slow_1p08V_125C.spef: 12520 nets; pF/um Metal2 1.9568e-04 Metal3 1.8533e-04 Metal4 2.0707e-04 Metal5 1.8529e-04 (median error 11.2%); ohm/um Metal2 0.4393 Metal3 0.4401 Metal4 0.4393 Metal5 0.4399, via 20.08 ohm (median error 0.1%)
      eco.tcl: slew round 1: 2 drivers to size, 32 pins over 0.60 ns behind a driver that cannot grow
      eco.tcl: slew round 2: 0 drivers to size, 32 pins over 0.60 ns behind a driver that cannot grow

* ``make signoff SIGNOFF_FLAGS=--record`` (from 12:04) ran the channel's
  sign-off with ``--record``, which renewed the channel's rows of
  ``runs/signoff.csv`` with release 1.1's figures (``SIGNOFF PASS
  tqa_channel: 29 passed``), and then the top's. Run plain, sign-off adds
  the kit's extra DRC decks; at the top one of them (``extra4``) was still
  running, single-threaded, after 97 minutes, when every other check had
  passed. The run was stopped at 14:00 and wrote no figures; the decks'
  results were not read.
* The top's figures were then renewed by ``signoff run
  signoff/dwarka_tqa.toml --record --only`` with every check but drc
  (``SIGNOFF PARTIAL``, 29 passed); sign-off's help on the record says
  that such a run renews the figures of the checks it runs, and drc gives
  no recorded figure.
* Both levels were then judged with the release bars, the channel first
  (``signoff run ... --release``), each into its level's folder.
* The own checks and their failing cases ran as the ``signoff`` target
  names them (``make -k`` of its list), with their output folders set
  aside (``CHECKS=build/checks_r37``, ``SCAN``, ``XCHECK``), while the
  top's plain run was in its DRC decks; they read that run's layout and
  extraction, the same as the release run's, and the channel's release
  run of r32.

Sign-off
--------

::

    SIGNOFF PASS tqa_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dwarka_tqa: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  drc          3 of 3 items passed, 733 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       17 of 17 items passed, 0 s
    figures: ... cell_area_um2=4.8612e+05 wire_length_um=2.5023e+06 power_mw=162.56 period_ns=7.272 setup_slack_ns=0.52693 hold_slack_ns=0.090969 ...

Top, worst of both modes: setup +0.527 / +2.168 / +2.918 ns and hold
+0.296 / +0.179 / +0.091 ns at slow, typical and fast; worst data slew
0.922 ns at ``g_evt[1].u_skid/place12755/A`` (``u_ch1/evt_data[33]``'s
net), worst clock slew 0.355 ns (slow, kit Liberty).

Own checks
----------

::

    clock_trunks tqa_channel: PASS, 285 trunks, 0 failing
    flat_timing tqa_channel: PASS
    hold_area tqa_channel: PASS, 12416 um2 of hold cells is 3.43% of 361612 um2 cell area (budget 8%)
    channels tqa_channel: PASS
    antenna_strict tqa_channel: PASS, 0 items at 0 gate shapes (31 rules read)
    clock_trunks dwarka_tqa: FAIL, 612 trunks, 11 failing
    clock_slew dwarka_tqa: PASS
    PASS slow func kit setup: WNS 0.328 ns, TNS 0.000 ns, worst at u_ch3/u_measure/g_slot[3].duration_q[4]$_SDFF_PP1_/D
    PASS fast func kit hold: WNS 0.026 ns, TNS 0.000 ns, worst at u_ch3/u_former/qual_pos[1]$_DFF_PN0_/SCD
    flat_timing dwarka_tqa: PASS
    hold_area dwarka_tqa: PASS, 26389 um2 of hold cells is 5.43% of 486125 um2 cell area (budget 8%)
    PASS VDD drop 2.79 mV (0.232% of 1.2 V, limit 1.0%) at FILLER_250_3402/VDD Metal1 (1643.0400, 956.3400) over 295550 nodes
    PASS VSS rise 1.65 mV (0.138% of 1.2 V, limit 1.0%) at FILLER_352_3415/VSS Metal1 (1649.2800, 1338.1200) over 295548 nodes
    current_density dwarka_tqa: PASS
    FAIL plain channel u_ch0 to u_ch1: 139.86 um at x 2750.88 to 3130.56 (379.68 um long), 29 rows without logic (limit 40 um)
    FAIL plain channel u_ch2 to u_ch3: 113.40 um at x 9.60 to 820.32 (810.72 um long), no rows (limit 40 um)
    channels dwarka_tqa: FAIL
    antenna_strict dwarka_tqa: PASS, 0 items at 0 gate shapes (31 rules read)
    scan shift of dwarka_tqa: PASS
    XCHECK PASS
    FUNC SCAN OUT PASS: scan_out[2:0] is 0 for scan_en = 0 and test_mode = 0 in build/flow/tqa_channel/results/ihp-sg13g2/tqa_channel/eco/6_final.v
    FUNC SCAN IN PASS: scan_in[2:0] has no load left for scan_en = 0 and test_mode = 0 (14945 registers kept) ...
    coupling dwarka_tqa: PASS
    test-layout-checks: every layout check failed on its bad input
    test-scan-shift: the crossed scan link was caught
    test-xcheck: the unknown ro_valid was caught
    test-check-func-scan-out: the ungated scan output was caught
    test-check-func-scan-in: the scan enable tied high was caught
    test-check-coupling: the top wire beside u_ch0/u_ring/ram_data[58] was caught

The coupling check found no channel net coupled to top wires over its
screen; the longest channel wire beside a top wire is ``u_ch1/smp_data[5]``
at 10.3 um, and with the coupling a path's slow setup moves by 12.1 ps at
most (``u_ch0/evt_data[34]``), the worst slacks not at all.

The eleven trunk misses: eight two-pin links (``clk_core_vertical13717_regs``,
``clknet_3_6_0_clk_core_spine13716_regs``, ``g_evt[3].u_skid/clk_ro_vertical13721``
and the delay links 34, 48, 50, 89 and 105 of ``clk_core``) with 10.1 to
57.1 um off Metal4 and Metal5, and three three-pin tree nets
(``clknet_2_0_0_u_smp2/t1_clk``, ``clknet_2_2_0_clk_core_spine13716_regs``,
``clknet_4_3_0_clk_core_vertical13717_regs``) with 20.3 to 37.0 um.

The picture r37_dwarka_tqa.png (and doc/layout_dwarka_tqa.png) is this
top, drawn by scripts/layout_picture.py from its final database.

Not run: the kit's extra DRC decks at the top (stopped, see above), and
the hand-off of this release (``make handoff`` and its readings).
