r50: release 1.4 of both levels
================================

Release 1.4 is commit cd00ce3 for both levels. Against release 1.3
(commit 46b333a) it changes two flow files:

* ``flow/dwarka_tqa/eco.tcl`` (commit 979b0fe, trial r48's placement): the
  ECO places the load buffer of each short two-pin trunk link by the true
  distance between the pins, may mirror a cell about its vertical axis
  where that brings its pin nearer, and may release the buffers of links
  not placed yet as it releases ordinary cells.
* ``flow/antenna_pins.tcl`` (commit cd00ce3, trial r49): a gate pin whose
  net already holds one of the route step's diodes and is still over the
  margin gets its next diode under its own Metal2 run, at the free place
  nearest to the pin, where a Via1 joins it.

It was built in a clean clone of cd00ce3 whose ``build/`` was a copy of
release 1.3's (run r47) flow and sign-off folders, eight threads for the
top and four for the channel.

* ``make eco-dwarka_tqa views-dwarka_tqa`` (03:21 to 04:30 UTC). The new
  ``flow/antenna_pins.tcl`` re-stamped the channel's ECO route step, so the
  channel's route step (22 min 49 s), fill, final report, GDS and views
  were redone. Its 6 diodes went in one round as before, and its routed
  database, DEF, netlist, LEF and Liberty views came out byte for byte
  equal to release 1.3's (``cmp``); only the GDS differs, in its time
  stamps. The top's base GDS was merged again with that GDS, the base
  extraction redone, and the top's ECO, route step (27 min 52 s), fill,
  final report, GDS and views followed::

      eco.tcl: 170 buffers moved beside their drivers on short trunk links (88 where 176 cells made room), 4 left
      antenna_pins.tcl: round 2 read 55516 gate pins, 1 at or over 90% of the limit
      antenna_pins.tcl: antenna_pin_28 goes under the gate's Metal2 run at (1503.36, 956.34)
      antenna_pins.tcl: diode antenna_pin_28 at u_regs/_670_/A1 (net u_regs/deskew_q\[19\]), router ratio 186.8, pin ratio 3.0, Metal2
      antenna_pins.tcl: round 3 read 55516 gate pins, 0 at or over 90% of the limit
      antenna_pins.tcl: 28 diodes in 2 rounds
      trunk_reroute.tcl: round 1: 5 trunk nets, 4637 blockages
      trunk_reroute.tcl: round 2: 1 trunk nets, 515 blockages
      trunk_reroute.tcl: round 3: 0 trunk nets, 0 blockages

  Every detailed route of the step ended with no router violation.
* Sign-off with the release bars, the channel first (03:46 to 03:57, while
  the top's ECO ran), then the top (04:31 to 04:51), each into its level's
  folder.
* ``signoff run signoff/dwarka_tqa.toml --record --only`` with every check
  but drc renewed the top's figures in ``runs/signoff.csv``. The channel's
  rows stay those of r37, since its database is the same.
* The own checks and their failing cases ran as the ``signoff`` target
  names them (``make -k`` of its list, folders ``build/checks_r50``,
  ``scan_r50``, ``xcheck_r50``) on the release run's outputs; the channel's
  layout checks ran first, while the top's sign-off ran.
* The kit's extra DRC decks: sign-off's drc check alone, without the
  release bars (``--only drc --out build/signoff/dwarka_tqa_drc_full``).
* ``make integration-tables`` (its clock table changed), then ``make
  handoff`` and ``make -k handoff-readings`` at commit 20eb0dc, and again,
  with ``make -k handoff-readings test-handoff``, at commit 4f40522, whose
  integration notes describe this release; both commits' flow files equal
  cd00ce3's.

Sign-off
--------

::

    SIGNOFF PASS tqa_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dwarka_tqa: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  drc          3 of 3 items passed, 759 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    figures: ... cell_area_um2=4.8574e+05 wire_length_um=2.5107e+06 power_mw=162.56 period_ns=7.272 setup_slack_ns=0.59551 hold_slack_ns=0.073668 ...

Top, worst of both modes by corner: setup +0.596 / +2.191 / +2.931 ns and
hold +0.308 / +0.180 / +0.074 ns (slow / typical / fast); worst data slew
0.893 ns at ``g_evt[1].u_skid/_1092_/B`` (limit 1 ns), worst clock slew
0.352 ns at ``clkbuf_0_u_smp1/t2_clk_twin/A`` (slow, kit Liberty). The
channel's figures equal release 1.1's (setup +0.105 ns, hold +0.054 ns).
The top's fast hold fell from +0.089 ns (r47) to +0.074 ns, at
``u_sequencer/cut_pos[29]``'s scan data pin.

Own checks
----------

::

    clock_trunks tqa_channel: PASS, 285 trunks, 0 failing
    clock_trunks dwarka_tqa: PASS, 612 trunks, 0 failing
    PASS slow func kit setup: WNS 0.327 ns, TNS 0.000 ns, worst at u_ch3/u_measure/g_slot[3].duration_q[4]$_SDFF_PP1_/D
    PASS fast func kit hold: WNS 0.024 ns, TNS 0.000 ns, worst at u_ch3/u_former/qual_pos[1]$_DFF_PN0_/SCD
    PASS slow func platform setup: WNS 0.541 ns, TNS 0.000 ns, worst at u_ch3/u_former/u_event_gate/u_gate/GATE
    PASS fast func platform hold: WNS 0.036 ns, TNS 0.000 ns, worst at ro_data[50]
    flat_timing dwarka_tqa: PASS
    clock_slew dwarka_tqa: PASS
    hold_area dwarka_tqa: PASS, 26356 um2 of hold cells is 5.43% of 485737 um2 cell area (budget 8%)
    PASS VDD drop 2.67 mV (0.222% of 1.2 V, limit 1.0%) at FILLER_244_3267/VDD Metal1 (1578.2400, 933.6600) over 295634 nodes
    PASS VSS rise 1.98 mV (0.165% of 1.2 V, limit 1.0%) at FILLER_247_3157/VSS Metal1 (1525.2000, 945.0000) over 295632 nodes
    PASS Metal1: worst 43.27% of 1.0 mA/um, 0.1125 mA over 0.26 um at VSS (1407.42, 626.99)-(1407.58, 627.48)
    current_density dwarka_tqa: PASS
    FAIL plain channel u_ch0 to u_ch1: 139.86 um at x 2750.88 to 3130.56 (379.68 um long), 29 rows without logic (limit 40 um)
    FAIL plain channel u_ch2 to u_ch3: 113.40 um at x 9.60 to 820.32 (810.72 um long), no rows (limit 40 um)
    channels dwarka_tqa: FAIL
    antenna_strict dwarka_tqa: PASS, 0 items at 0 gate shapes (31 rules read)
    longest run beside a top wire: u_ch1/smp_data[14], 14.3 um
    slow func setup, worst on a channel net: -13.1 ps at u_ch1/net2126 (4.937 -> 4.924 ns, hold loads)
    slow func hold, worst on a channel net: -1.5 ps at u_ch0/smp_data[39] (0.584 -> 0.583 ns, hold loads)
    coupling dwarka_tqa: PASS
    scan shift of dwarka_tqa: PASS
    XCHECK PASS
    FUNC SCAN OUT PASS ...
    FUNC SCAN IN PASS ...

With the coupling to the other level, no worst slack moved by more than
0.2 ps. The channel's own checks pass as in r32, r37, r44 and r47 (its
database is the same). Every failing case was caught (``test-layout-checks``,
``test-scan-shift``, ``test-xcheck``, ``test-check-func-scan-out``,
``test-check-func-scan-in``, ``test-check-coupling``).

For the first time both levels' clock trunks pass together. The two
``clk_ring`` links of release 1.3's misses now stand within the report's
allowance (``delaynet_9_clk_ring`` and ``delaynet_11_clk_ring``). The one
miss of trial r49's database, ``g_deskew[2].u_deskew/t3_clk``, did not
come back: the route step's sequence differs from that trial's (one diode
beside ``u_regs/_670_`` and one under its run, on the ECO's database),
and its trunk rerouting took 5, then 1, then no nets. The longest channel
wire beside a top wire grew from 1.8 um to 14.3 um, still with no net over
the quarter.

The only own check that fails is the channel check, on the same two
stretches as in releases 1.1 to 1.3 (review finding G3).

The kit's extra DRC decks
-------------------------

Sign-off's drc check alone, without the release bars, on the same top, as
in runs r43, r44 and r47 (04:52 to 06:41 UTC)::

    signoff run signoff/dwarka_tqa.toml --only drc --out build/signoff/dwarka_tqa_drc_full -j 6
    PASS  drc          3 of 3 items passed, 6531 s
            note: density was not checked

It ran 862 KLayout rules with no violation; the GDS holds every shape and
cell of the database. Density is not judged by sign-off's drc check.

Hand-off
--------

``make handoff`` first stopped: ``scripts/handoff/collect.py`` read a
passing trunk report only as the bare word ``PASS``, while the check
prints ``PASS, 612 trunks, 0 failing``, a line no release had given
before. Commit 20eb0dc reads both verdicts with their counts, and
``test-handoff-trunk-verdict`` feeds the collector the report without its
verdict and sees the hand-off stop. Then, at 20eb0dc, and with the same
lines at 4f40522 (``handoff: PASS, 22 files, 247.1 MB, commit
4f405222060e``)::

    handoff: clock trunk report of dwarka_tqa: PASS, 612 trunks, 0 failing
    handoff: PASS, 22 files, 247.1 MB, commit 20eb0dc46008, in build/handoff
    read_layout dwarka_tqa: PASS
    read_liberty dwarka_tqa_fast.lib: PASS (and typ, slow: 372 signal pins, the same names as the LEF's)
    same_timing: PASS, 25 lines of the release
    port_margins dwarka_tqa: FAIL, 30 agree, 42 differ, 0 with the view off its own timing
    PASS clk_ro fast: insertion 0.794 to 1.070 ns (budget 1.070 ns)
    clock_insertion dwarka_tqa fast: PASS
    INFO clk_ro slow: insertion 1.757 to 2.368 ns
    clock_insertion dwarka_tqa slow: PASS
    test-handoff-trunk-verdict: the report without a verdict stopped the hand-off

At 4f40522 every hand-off reading also failed once on its bad input
(``test-handoff``: integration tables, missing extraction, trunk verdict,
layout, Liberty, flat timing, port margins, clock insertion). The port
margins differ because the views carry no derate, as in releases 1.0 to
1.3. ``clk_ro``'s latest fast insertion reads 1.070 ns, equal to
its budget at the reading's 1 ps resolution: it passes with no margin
(release 1.3: 1.061 ns).

The picture r50_dwarka_tqa.png is this run's top, drawn by
scripts/layout_picture.py from its final database.
