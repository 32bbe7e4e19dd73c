r55: release 1.5 of both levels
================================

Release 1.5 is commit d933a6a for both levels. It carries the timeout mend
of commit b48ca61 (``tqa_timeout`` falls due once at least ``TIMEOUT``
words have passed since its restart) and the interface's and plan's
wording of commit 2eff423, with the channel's ECO changed against run r54
(commit 0d51b5a) in two ways:

* The channel's route step routes again the clock trunks over the trunk
  report's allowance, as the top's does (``flow/route_post.tcl``,
  ``flow/trunk_reroute.tcl``, ``flow/trunk_blocks.py``, moved from
  ``flow/dwarka_tqa``; commit be4223f).
* ``flow/tqa_channel/eco_hold.tcl`` reads timing once more on its own
  global route and there sizes up cells on paths under 0.15 ns of setup
  (within their footprints, with ``test_mode`` and ``scan_en`` held at 0)
  and repairs hold again, incrementally, before the trunk guides are cut
  (commits 3888ed5 and d933a6a).

Three tries before it did not serve, each stopped in the ECO step:
``repair_timing -setup`` on the base's extraction, before the global
route, crashed in its buffer removal move (signal 11 in
``GlobalRouter::getPinGridPositions``, commit be4223f) and, with sizing
alone, in the router's callback at its first resize
(``GlobalRouter::addDirtyNet``, commit fbfab30); a second hold repair
right after the SRAM input buffers found no miss (commit ba6483d), since
it read the net that still feeds ``u_ram_hi/B_ADDR[1]`` with its base
extraction.

Build
-----

A clean clone of d933a6a with ``build/`` under /var/cache, four threads
for the channel and eight for the top. Its channel base variant, base
extraction and the top's synthesis netlist were copies of run r54's,
whose inputs are equal in content (the base variant's ``6_final.odb`` of a
build from empty at be4223f compared equal to r54's with ``cmp``).

* ``make eco-tqa_channel abstract-routed-tqa_channel`` (04:00 to 04:51
  UTC): the channel's ECO, route step (42 min 30 s with other runs
  beside it), fill, final report, GDS and views::

      eco_hold.tcl: 40 buffers removed on sample port paths
      [INFO RSZ-0032] Inserted 38 hold buffers.
      eco_hold.tcl: 15 buffers at SRAM inputs
      eco_hold.tcl: slack at global route, before its repairs
      eco_hold.tcl: worst min at fast: -0.007 ns at u_ring/u_ram/u_ram_hi/B_ADDR[1]
      [INFO RSZ-0094] Found 90 endpoints with setup violations.
      [INFO RSZ-0051] Resized 39 instances: 39 up, 0 up match, 0 down, 0 VT
      [INFO RSZ-0032] Inserted 2 hold buffers.
      eco_hold.tcl: 38 new or resized cells at global route
      eco_hold.tcl: slack after the ECO at global route
      eco_hold.tcl: worst min at fast: 0.047 ns at u_setting/g_stage[6].data_q[19]$_DFF_PN0_/D
      antenna_pins.tcl: 5 diodes in 1 rounds
      trunk_reroute.tcl: round 1: 2 trunk nets, 2683 blockages
      trunk_reroute.tcl: round 2: 0 trunk nets, 0 blockages

  The setup repair's worst endpoint went from -0.011 to +0.111 ns (the
  clock gate enable ``u_former/u_event_gate/u_gate/GATE``); ten endpoints
  stayed under its 0.15 ns margin.
* ``make eco-dwarka_tqa views-dwarka_tqa`` (04:51 to 05:59): the top
  from its synthesized database, since the routed channel's LEF changed;
  its base variant, base extraction, ECO, route step (25 min 37 s), fill,
  final report, GDS and views::

      eco.tcl: before, slow max: -0.073 ns at u_ch3/scan_in[0]
      eco.tcl: before, fast min: -0.018 ns at u_log/u_ram/u_ram_hi/A_DIN[16]
      eco.tcl: 146 buffers moved beside their drivers on short trunk links (75 where 131 cells made room), 4 left
      eco.tcl: 142 buffers at partition outputs, 199 at inputs
      eco.tcl: 593 diodes at gates behind partition outputs
      eco.tcl: 340 diodes at partition inputs
      eco.tcl: after repair, slow max: -0.560 ns at u_ch3/scan_in[0]
      eco.tcl: after repair, fast min: 0.080 ns at g_deskew[3].u_deskew/edge_pos[5]$_DFF_P_/D
      eco.tcl: 1563 new or resized cells
      antenna_pins.tcl: 33 diodes in 2 rounds
      trunk_reroute.tcl: round 1: 2 trunk nets, 2650 blockages
      trunk_reroute.tcl: round 2: 0 trunk nets, 0 blockages

  The ECO's worst setup is at the scan input of ``u_ch3``'s timing view
  (release 1.3's ECO read +0.064 ns there, after its repair). Sign-off
  and flat timing pass (below), flat timing with its worst slow setup
  elsewhere; why the ECO's repair left -0.560 ns at that pin was not
  traced.

Sign-off
--------

The channel: a ``--record --only`` run of every check but drc, which wrote
the channel's rows of ``runs/signoff.csv``, then the release bars::

    SIGNOFF PARTIAL tqa_channel (not signed off): 28 passed; not applicable: frozen, rebuilt, levels, faults, record; not run: drc
    SIGNOFF PASS tqa_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top, the same way::

    SIGNOFF PARTIAL dwarka_tqa (not signed off): 29 passed; not applicable: frozen, rebuilt, faults, record; not run: drc
    SIGNOFF PASS dwarka_tqa: 31 passed; not applicable: frozen, rebuilt, faults

Channel, worst of both modes by corner: setup +0.145 / +0.622 / +0.895 ns
and hold +0.223 / +0.129 / +0.055 ns (slow / typical / fast); cell area
365,691 um2, wire 1,008,030 um, power 28.877 mW. Against run r54 the
setup at the slow corner is 0.037 ns better and the hold at the fast
corner 0.052 ns better; the cell area grew by 224 um2.

Top, worst by corner: setup +0.512 / +2.603 / +3.126 ns (output setup
counted) and hold +0.253 / +0.170 / +0.077 ns; cell area 473,118 um2,
wire 2,322,010 um, power 163.11 mW; the top's drc 901 s. The top's
``levels`` check read the channel's release report as PASS.

Own checks
----------

The channel's, ``make -k layout-checks-tqa_channel`` on the release run's
outputs (05:16 to 05:23)::

    clock_trunks tqa_channel: PASS, 312 trunks, 0 failing
    clock_slew tqa_channel: PASS
    flat_timing tqa_channel: PASS
    hold_area tqa_channel: PASS, 14116 um2 of hold cells is 3.86% of 365691 um2 cell area (budget 8%)
    ir_drop build/signoff/tqa_channel/ir: PASS
    current_density tqa_channel: PASS
    channels tqa_channel: PASS
    antenna_strict tqa_channel: PASS, 0 items at 0 gate shapes (31 rules read)

Flat timing, worst of both modes: on the kit's Liberty slow setup +0.104
ns (``u_input/u_gate/u_gate/GATE``) and fast hold +0.025 ns
(``u_setting/changed_q[6]``, its scan input); on the platform's +0.144 and
+0.055 ns. The same check on the record run's outputs, read first, gave
the same lines.

The top's and both levels' shared checks, on the release runs' outputs
(06:00 to 07:32)::

    clock_trunks dwarka_tqa: PASS, 566 trunks, 0 failing
    channels dwarka_tqa: FAIL
    FAIL plain channel u_ch0 to u_ch1: 139.86 um at x 2662.08 to 2712.48 (50.40 um long), 29 rows without logic (limit 40 um)
    FAIL plain channel u_ch0 to u_ch1: 139.86 um at x 2728.32 to 2808.96 (80.64 um long), 29 rows without logic (limit 40 um)
    FAIL plain channel u_ch0 to u_ch1: 139.86 um at x 2815.20 to 3130.56 (315.36 um long), 29 rows without logic (limit 40 um)
    FAIL plain channel u_ch2 to u_ch3: 113.40 um at x 9.60 to 820.32 (810.72 um long), no rows (limit 40 um)
    hold_area dwarka_tqa: PASS, 20298 um2 of hold cells is 4.29% of 473118 um2 cell area (budget 8%)
    antenna_strict dwarka_tqa: FAIL, 12 items at 3 gate shapes (31 rules read)
    clock_slew dwarka_tqa: PASS
    flat_timing dwarka_tqa: PASS
    ir_drop build/signoff/dwarka_tqa/ir: PASS
    current_density dwarka_tqa: PASS
    SCAN PASS chain 0 flush: 12499 bits
    SCAN PASS chain 1 flush: 2179 bits
    SCAN PASS chain 2 flush: 720 bits
    XCHECK PASS
    FUNC SCAN OUT PASS: scan_out[2:0] is 0 for scan_en = 0 and test_mode = 0 in .../tqa_channel/eco/6_final.v
    FUNC SCAN IN PASS: scan_in[2:0] has no load left for scan_en = 0 and test_mode = 0 (14945 registers kept) in .../dwarka_tqa/eco/6_final.v
    coupling dwarka_tqa: PASS
    test-layout-checks: every layout check failed on its bad input
    test-scan-shift: the crossed scan link was caught
    test-xcheck: the unknown ro_valid was caught
    test-check-func-scan-out: the ungated scan output was caught
    test-check-func-scan-in: the scan enable tied high was caught
    test-check-coupling: the top wire beside u_ch0/u_ring/_0463_ was caught

Flat timing of the top, worst of both modes and every channel copy: on the
kit's Liberty slow setup +0.200 ns (``u_ch0/u_former/wr_data[32]``) and
fast hold +0.025 ns (``u_ch1/u_setting/changed_q[6]``); on the platform's
+0.366 and +0.055 ns. Clock slew worst 0.393 ns (slow, kit, at
``clkbuf_0_u_smp2/t2_clk/A``). IR drop 0.175% VDD and 0.168% VSS; Metal1
current density 41.08% of its limit.

The strict antenna check fails at one gate::

    FAIL gate at (1899.17, 1346.64): cumulative ratio 220.9, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    FAIL gate at (1898.66, 1348.16): cumulative ratio 220.9, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2
    FAIL gate at (1899.17, 1348.16): cumulative ratio 220.9, Ant.b_Metal4, Ant.b_Metal5, Ant.b_TopMetal1, Ant.b_TopMetal2

All three shapes lie in ``partition_out_buffer14301`` (``sg13g2_buf_4``),
whose input net ``net14300`` joins only ``u_ch0/evt_data[3]`` and that
pin: no diode. The top's ECO gives a partition output diode only to a top
gate more than 20 um (Manhattan) from the channel's pin; in the release
this buffer stands 25.4 um from it. Release 1.4 passed this check.

Coupling: longest channel wire beside a top wire 2.3 um
(``u_ch0/smp_data[2]``); with the coupling a path's setup moves by 18.7 ps
and hold by 4.0 ps at most, and no worst slack moves; the largest coupled
fraction, 27.6% at ``u_ch3/u_detector/_0218_``, lies under the screen's 1
fF floor.

Hand-off
--------

``make handoff`` at commit afd47bb (the release's figures and the
integration notes' generated tables, flow files equal to d933a6a's; its
first attempt stopped on the clock table, which the new tree changed, and
its second on the uncommitted table)::

    handoff: sign-off of dwarka_tqa: PASS (version 1.6d, 44 inputs unchanged)
    handoff: sign-off of tqa_channel: PASS (version 1.6d, 38 inputs unchanged)
    handoff: clock trunk report of dwarka_tqa: PASS, 566 trunks, 0 failing
    handoff: PASS, 22 files, 245.9 MB, commit afd47bb37120, in build/handoff

``make -k handoff-readings``: layout, Liberty views, flat timing (25 lines
the same as the release's) and clock insertion pass; the port margins
fail as in releases 1.0 to 1.4, since the views carry no derate::

    read_layout dwarka_tqa: PASS
    same_timing: PASS, 25 lines of the release
    port_margins dwarka_tqa: FAIL, 28 agree, 44 differ, 0 with the view off its own timing
    PASS clk_ro fast: insertion 0.809 to 1.062 ns (budget 1.070 ns)
    INFO clk_core fast: insertion 0.971 to 1.287 ns
    INFO clk_ring fast: insertion 0.779 to 1.181 ns

Not run
-------

The kit's extra DRC decks (sign-off's drc check alone, without the release
bars) were not run on release 1.5.
