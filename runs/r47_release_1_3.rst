r47: release 1.3 of the top
===========================

Release 1.3 of the top is commit 46b333a, with the channel of release 1.1
(commit 42b3750, run r32). 46b333a changes the top's ECO only: where the
free sites leave a short two-pin trunk link's pins over 7 um apart, the
load buffer takes the nearest spot within two rows that brings them within
7 um, and the ordinary cells there are released to the legaliser
(``flow/dwarka_tqa/eco.tcl``, "Short trunk links"). Release 1.2's five
failing links stood 8.4 to 10.4 um apart, diagonal in neighbouring rows,
and every link under 7.9 um had passed (run r44). Run on release 1.2's
base database in a session of its own (the ECO's placement steps only),
the change left 4 links of 8 to 12.5 um where 27 had been.

It was built in a clean clone of 46b333a whose ``build/`` was a copy of
release 1.2's build folder (run r44), so every stage whose inputs are equal
in content was taken as built there: the channel and the top's base.

* ``make eco-dwarka_tqa views-dwarka_tqa`` (22:53 to 23:29 UTC) redid the
  top's ECO, its route step (26 min 25 s at eight threads), fill, final
  report, GDS and the routed views::

      eco.tcl: 170 buffers moved beside their drivers on short trunk links (98 where 211 cells made room), 4 left
      antenna_pins.tcl: 16 diodes in 2 rounds
      trunk_reroute.tcl: round 1: 8 trunk nets, 8200 blockages
      trunk_reroute.tcl: round 2: 2 trunk nets, 351 blockages
      trunk_reroute.tcl: round 3: 2 trunk nets, 351 blockages
      trunk_reroute.tcl: 2 trunk nets still run on Metal2 or Metal3 after two rounds

  Every detailed route of the step ended with no router violation. The
  ECO's repair read the slow setup at +0.064 ns at global route (release
  1.2: +0.105 ns), at ``u_ch3/scan_in[0]``.
* Sign-off with the release bars, the channel first (its own run, ended
  before the top's began), then the top, each into its level's folder.
* ``signoff run signoff/dwarka_tqa.toml --record --only`` with every check
  but drc renewed the top's figures in ``runs/signoff.csv``. The channel's
  rows stay those of r37, since its build is the same.
* The own checks and their failing cases ran as the ``signoff`` target
  names them (``make -k`` of its list, folders ``build/checks_r47``,
  ``scan_r47``, ``xcheck_r47``) on the release run's outputs.
* The kit's extra DRC decks: sign-off's drc check alone, without the
  release bars (``--only drc --out build/signoff/dwarka_tqa_drc_full``).
* ``make integration-tables`` and ``make handoff`` at commit d179555, whose
  flow files equal 46b333a's, then ``make -k handoff-readings``.

Sign-off
--------

::

    SIGNOFF PASS tqa_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dwarka_tqa: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  drc          3 of 3 items passed, 967 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    figures: ... cell_area_um2=4.8577e+05 wire_length_um=2.512e+06 power_mw=162.58 period_ns=7.272 setup_slack_ns=0.56426 hold_slack_ns=0.088871 ...

Top, worst of both modes by corner: setup +0.564 / +2.188 / +2.927 ns and
hold +0.297 / +0.166 / +0.089 ns (slow / typical / fast); worst data slew
0.936 ns at ``antenna_diode_190/A`` (limit 1 ns), worst clock slew 0.356
ns at ``clkbuf_0_u_smp1/t2_clk_twin/A`` (slow, kit Liberty). The channel's
figures equal release 1.1's.

Own checks
----------

::

    clock_trunks dwarka_tqa: FAIL, 612 trunks, 2 failing
    FAIL delaynet_9_clk_ring: Metal2 0.4, Metal3 18.7 um; ... has 19.1 um off Metal4 and Metal5, over 10.0 um of stubs for 2 pins
    FAIL delaynet_11_clk_ring: Metal2 2.9, Metal3 7.1 um; ... has 10.1 um off Metal4 and Metal5, over 10.0 um of stubs for 2 pins
    PASS slow func kit setup: WNS 0.329 ns, TNS 0.000 ns, worst at u_ch3/u_measure/g_slot[3].duration_q[4]$_SDFF_PP1_/D
    PASS fast func kit hold: WNS 0.029 ns, TNS 0.000 ns, worst at u_ch3/u_former/qual_pos[1]$_DFF_PN0_/SCD
    PASS slow func platform setup: WNS 0.541 ns, ...
    PASS fast func platform hold: WNS 0.036 ns, TNS 0.000 ns, worst at ro_data[46]
    flat_timing dwarka_tqa: PASS
    hold_area dwarka_tqa: PASS, 26274 um2 of hold cells is 5.41% of 485771 um2 cell area (budget 8%)
    PASS VDD drop 2.38 mV (0.198% of 1.2 V, limit 1.0%) at FILLER_244_3075/VDD Metal1 (1486.0800, 933.6600) over 295602 nodes
    PASS VSS rise 2.09 mV (0.174% of 1.2 V, limit 1.0%) at FILLER_247_3157/VSS Metal1 (1525.2000, 945.0000) over 295600 nodes
    current_density dwarka_tqa: PASS
    FAIL plain channel u_ch0 to u_ch1: 139.86 um at x 2750.88 to 3130.56 (379.68 um long), 29 rows without logic (limit 40 um)
    FAIL plain channel u_ch2 to u_ch3: 113.40 um at x 9.60 to 820.32 (810.72 um long), no rows (limit 40 um)
    channels dwarka_tqa: FAIL
    antenna_strict dwarka_tqa: PASS, 0 items at 0 gate shapes (31 rules read)
    longest run beside a top wire: u_ch0/smp_valid, 1.8 um
    slow func setup, worst on a channel net: -15.9 ps at u_ch0/evt_data[28] (7.125 -> 7.109 ns, hold loads)
    slow func hold, worst on a channel net: -3.5 ps at u_ch2/smp_data[49] (1.590 -> 1.586 ns, hold loads)
    coupling dwarka_tqa: PASS
    scan shift of dwarka_tqa: PASS
    XCHECK PASS
    FUNC SCAN OUT PASS ...
    FUNC SCAN IN PASS ...

With the coupling to the other level, no worst slack moved. The channel's
own checks pass as in r32, r37 and r44 (trunks 0 of 285, flat timing,
hold area 3.43%, IR 0.095% and 0.092%, current density, channels, strict
antennas). Every failing case was caught (``test-layout-checks``,
``test-scan-shift``, ``test-xcheck``, ``test-check-func-scan-out``,
``test-check-func-scan-in``, ``test-check-coupling``).

Both remaining trunk misses are links of the ``clk_ring`` delay chain,
which the tree builder stacked in one column at the west end of its rows
(x 1,485.6 um): ``delaynet_11_clk_ring`` joins buffers in neighbouring rows
at the same x, pins 9.95 um apart, where no place within 7 um was free;
``delaynet_9_clk_ring``'s load went into its driver's row east of it, where
the free-site cost, which counts a step across the rows four times, found
it cheaper than its place one row up, though the pins stand 18.4 um apart
there (9.9 um before), and the router ran the link 18.7 um on Metal3. Trial
r48 is the next attempt.

The kit's extra DRC decks
-------------------------

Sign-off's drc check alone, without the release bars, on the same top, as
in runs r43 and r44::

    signoff run signoff/dwarka_tqa.toml --only drc --out build/signoff/dwarka_tqa_drc_full -j 6
    PASS  drc          3 of 3 items passed, 7170 s
            note: density was not checked

It ran 862 KLayout rules with no violation. Density is not judged by
sign-off's drc check.

Hand-off
--------

``make handoff`` at commit d179555 (its flow files equal 46b333a's), after
``make integration-tables`` had rewritten doc/integration.rst's clock table
(view insertions and sign-off means only), and ``make -k
handoff-readings``::

    handoff: clock trunk report of dwarka_tqa: FAIL, 612 trunks, 2 failing
    handoff: PASS, 22 files, 247.0 MB, commit d179555fe3ea, in build/handoff
    read_layout dwarka_tqa: PASS
    read_liberty dwarka_tqa_fast.lib: PASS (and typ, slow: 372 signal pins, the same names as the LEF's)
    same_timing: PASS, 25 lines of the release
    port_margins dwarka_tqa: FAIL, 30 agree, 42 differ, 0 with the view off its own timing
    PASS clk_ro fast: insertion 0.793 to 1.061 ns (budget 1.070 ns)
    clock_insertion dwarka_tqa fast: PASS
    INFO clk_ro slow: insertion 1.758 to 2.381 ns
    clock_insertion dwarka_tqa slow: PASS
    test-handoff-clock-insertion: the short budget was caught

The port margins differ because the views carry no derate, as in releases
1.0 to 1.2 (32 agreed there). The clock insertion reading is new with this
release (commit 8a14aef); on release 1.2's hand-off it read ``clk_ro`` at
0.807 to 1.083 ns at the fast corner, over the 1.04 ns that the
integration notes then gave.

The picture r47_dwarka_tqa.png is this run's top, drawn by
scripts/layout_picture.py from its final database.
