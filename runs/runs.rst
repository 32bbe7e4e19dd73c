Runs
====

One row per run that decided something. Figures are at the slow corner
(1.08 V, 125 C) with the grade derates and 0.22 ns setup uncertainty unless
the record says otherwise. Hold before the clock tree is taken with ideal
clocks and is not a sign-off figure. Each run has a record of the same name.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01_first_synthesis
     - 0003bce
     - both
     - synthesis, size
     -
     -
     -
     -
     -
     - 293,321 channel, 312,050 top (scan twins counted)
   * - r02_first_placement
     - 4f1e58b
     - tqa_channel
     - placement
     - +0.035
     - 0.000
     - -0.695 (ideal clocks)
     -
     -
     - 293,321 at floorplan
   * - r02_first_placement
     - 4f1e58b
     - dwarka_tqa
     - placement, trial global route
     - -0.360
     - -2.897
     - -0.685 (ideal clocks)
     - 11,918 (140 um vertical channel), 1,556 (200 um)
     -
     - 312,050 at floorplan
   * - r03_channel_clock_tree
     - 864e1ab (RTL of 3aa6fb1)
     - tqa_channel
     - clock tree, repair
     - -0.024
     - -0.024
     - -0.026 (fast, 25 endpoints, -0.197 TNS)
     -
     -
     - 354,107
   * - r04_top_t5_stage
     - 1a8d4a9
     - dwarka_tqa
     - placement
     - +0.683
     - 0.000
     - -0.673 (ideal clocks)
     - 4,423 (r02 floorplan)
     -
     - 341,334 at floorplan
   * - r05_top_bus_channel
     - 1a8d4a9
     - dwarka_tqa
     - placement, trial global route
     - +0.938
     - 0.000
     - -0.676 (ideal clocks)
     - 183
     -
     - 341,334 at floorplan
   * - r06_channel_route
     - 864e1ab (RTL of 3aa6fb1)
     - tqa_channel
     - global and detailed route, fill
     - -0.051 (global route)
     - -0.051
     - -0.034 (global route)
     - 0
     - 0 (router)
     - 355,025
   * - r07_channel_signoff
     - 864e1ab (RTL of 3aa6fb1)
     - tqa_channel
     - final, GDS, sign-off
     - +0.149
     - 0.000
     - -0.004 (fast, 1 endpoint)
     - 0
     - 0 (KLayout deck)
     - 355,102
   * - r08_top_logic_gap
     - f10d75d
     - dwarka_tqa
     - placement, trial global route
     - +0.104
     - 0.000
     - -0.684 (ideal clocks)
     - 3
     -
     - 341,334 at floorplan
   * - r09_channel_scan_signoff
     - working tree between 992ddd5 and 8808d59
     - tqa_channel
     - GDS, sign-off (FAIL on record only)
     - +0.142
     - 0.000
     - +0.006
     - 0
     - 0 (KLayout deck)
     - 360,920
   * - r10_top_first_tree
     - 8808d59 and scratch builds
     - dwarka_tqa
     - clock tree, global route (stopped)
     - -1.948 (scan_out, flow SDC)
     -
     - +0.050 (fast, after the tree)
     - 16,208 markers, then about 1,100
     -
     - 456,991 after the tree
   * - r11_channel_final
     - d315f51
     - tqa_channel
     - GDS, sign-off (FAIL on one hold endpoint, pending)
     - +0.106
     - 0.000
     - -0.018 (fast, 1 endpoint)
     - 0
     - 0 (KLayout deck)
     - 360,441
   * - r12_top_third_route
     - d5fe295
     - dwarka_tqa
     - global route to 1 overflow, failed in its legalisation
     - -1.936 (scan_out, flow SDC)
     -
     - +0.047 (fast, after the tree)
     - 1 after 50 rounds
     -
     - 453,807 after the tree
   * - r13_channel_hold_eco
     - f900af8
     - tqa_channel
     - hold ECO, GDS, sign-off (PASS)
     - +0.157
     - 0.000
     - +0.001 (fast)
     - 0
     - 0 (KLayout deck)
     - 360,926
   * - r14_top_first_route
     - b2bcc65 (tree of d5fe295, r11 channel)
     - dwarka_tqa
     - detailed route, GDS, sign-off (FAIL)
     - -3.596
     - see record
     - -0.044 (fast, 3 endpoints)
     - 0 (global), 0 router markers
     - see record
     - 469,015
   * - r15_top_routed_channel_lef
     - c8d3668 and working changes
     - dwarka_tqa
     - global route (three variants)
     - -0.688 (clk_ro, flow's reading at global route, variant b)
     -
     -
     - 588 (a), 0 (b, c)
     -
     -
   * - r16_top_wide_gap_eco
     - 8256116 (fourth ECO form; base built at bdf9190)
     - dwarka_tqa
     - timing ECO, GDS, sign-off (every check passes; drc fails only on its stale pending row)
     - +0.163
     - 0.000
     - +0.065
     - 0 (global), 0 router markers
     - 0 on the release (5,944 s run)
     - 460,386
   * - r17_top_eco_clock_antenna
     - f96bd1e (fourth ECO form, the release; base of r16); first form 19f87e2
     - dwarka_tqa
     - timing ECO, GDS, sign-off: first and fourth forms SIGNOFF PASS, second and third failed sign-off's slew limit
     - +0.240 (first form +0.075)
     - 0.000
     - +0.048 (first form +0.061)
     - 0 (global), 0 router markers
     - 0 (6,077 s run; first form 6,037 s)
     - 463,833
   * - r18_channel_both_revisions
     - cc71d25 (hold ECO on r11's layout)
     - tqa_channel
     - hold ECO against both Liberty revisions, trunk guides, GDS, sign-off (SIGNOFF PASS)
     - +0.091
     - 0.000
     - +0.039 (fast)
     - 0 (global), 0 router markers
     - 0 (923 s run)
     - 361,305
   * - r19_top_floorplan_trials
     - branches of 6f89d37 (three floorplans, r13's channel views)
     - dwarka_tqa
     - clock tree, global route (not converged; stopped)
     -
     -
     - +0.048 (fast, trial 3, at the tree)
     - 894 after 50 rounds (trial 1), 937 (trial 2), 18 to 24 (trial 3)
     -
     -
   * - r20_top_both_revisions
     - 999103b (ECO; base built at b337783 on r18's channel); sign-off constraints 3a0b619
     - dwarka_tqa
     - timing ECO against both revisions, GDS, sign-off: first run FAIL (slack), release run SIGNOFF PASS
     - +0.173
     - 0.000
     - +0.076 (fast)
     - 0 (global), 0 router markers
     - 0 (6,885 s run)
     - 473,462
   * - r21_top_gap_logic_channel
     - 6e8b72e (branch fp3, r18's channel views)
     - dwarka_tqa
     - clock tree, global route (stopped in round 44)
     - -1.776 (scan_out, flow SDC, after the tree)
     - -4.5 (3 scan_out endpoints)
     - +0.050 (fast, after the tree)
     - 38 after 40 rounds
     -
     - 466,292 after the tree
   * - r22_top_scan_in_false_path
     - 1f63c25 (constraints and sign-off configuration on r20's layout)
     - dwarka_tqa
     - sign-off with the release bars (SIGNOFF PASS), flat timing, coupling
     - +0.399
     - 0.000
     - +0.076 (fast)
     - 
     - 0 (847 s run, release bars)
     - 473,462
   * - r23_release_1_0
     - a8e3078 (release 1.0, clean checkout)
     - both
     - ``make signoff``: GDS, sign-off with the release bars SIGNOFF PASS at both levels, own checks (four fail)
     - +0.091 channel, +0.377 top
     - 0.000
     - +0.039 channel, +0.073 top (fast)
     - 0 (global)
     - 0 (release bars)
     - 361,310 channel, 473,470 top
   * - r24_channel_trunk_guides
     - a8e3078 with the wider trunk guides (trial, release 1.0's channel ECO global route)
     - tqa_channel
     - detailed route and filler cells, trunk check PASS (0 of 285)
     -
     -
     -
     -
     - 0 router violations
     -
   * - r25_trial_diodes_wide_obstructions
     - 9e891b7 (trial, working build folder)
     - both
     - GDS of both ECOs, parasitics, own checks (coupling, strict antennas, flat timing, trunks); no sign-off
     - +0.048 top (flat, 0.1.4)
     - 0.000
     - +0.013 top (fast, flat, 0.1.4)
     - 0 (global)
     - 0 router violations
     -
   * - r26_trial_top_trunk_guides
     - 8ddb1c0 (trial, r25's top base, ECO variant eco2)
     - dwarka_tqa
     - ECO and detailed route; trunk check 17 of 572
     -
     -
     -
     -
     - 0 router violations
     -
   * - r27_trial_top_trunk_eco
     - 440a857 (trial, r25's top base, ECO variant eco3)
     - dwarka_tqa
     - ECO and detailed route; trunk check 12 of 572
     -
     -
     -
     -
     - 0 router violations
     -
   * - r28_top_central_column_trial
     - 7aaf0b1 (trial, branch g3-column)
     - both
     - channel base variant routed; top through the tree and global route twice (c1728d3 for the second tree), four GRT-0273 in each incremental route after repair
     - +0.014 channel (base, flow extraction), -2.100 top (global route, -2.702 second tree)
     - -76.5 top (global route)
     - +0.005 channel (fast, base, no ECO), +0.050 top (fast, tree)
     - 158 after 10 rounds, 0 after 54 (first pass)
     - 0 channel router violations
     - 361,361 channel, 447,055 top after the tree
   * - r29_release_attempts_1_1
     - 8c7d1b2 (attempt A) and 440a857 (attempt B, stopped in the top's ECO route)
     - both
     - attempt A: ``make signoff`` to its end, SIGNOFF FAIL at both levels (electrical; levels and record at the top), own checks (trunks top, channels, coupling fail)
     - +0.092 channel, +0.397 top
     - 0.000
     - +0.040 channel, +0.058 top (fast)
     - 0 (global)
     - 0 (drc passed)
     - 361,316 channel, 473,270 top
   * - r30_trial_slew_and_trunk_fixes
     - working tree after 440a857 (trial, working build folder)
     - both
     - channel ECO to GDS with sign-off parasitics, electrical and slack; top ECO variant eco4 on r25's base to its final report, electrical and slack; top trunk check 7 of 572
     - +0.105 channel, +0.097 top
     -
     - +0.054 channel, +0.073 top
     -
     - 0 router violations
     -
   * - r31_trial_port_diodes_free_sites
     - working tree after 34b40b9 (trial, working build folder)
     - dwarka_tqa
     - top ECO variants eco5, eco6 and eco7 on r25's base to the final report; trunk check 12, 7 and 4 of 572; eco6 passes electrical and slack, eco5 and eco7 fail electrical and eco7 setup (-0.030 ns); eco6 kept
     - +0.129 top (eco6)
     -
     - +0.092 top (eco6)
     -
     - 0 router violations
     -
   * - r32_release_1_1
     - ad99a50 (channel and top to the tree), 42b3750 (top from global route; release 1.1 of the channel)
     - both
     - channel SIGNOFF PASS with the release bars and every own check; top SIGNOFF FAIL (electrical, 2 pins at 1.023 ns; record not written), own checks fail trunks 14 of 612, channels, flat timing at 0.1.4 (-0.100 ns)
     - +0.105 channel, +0.113 top
     - 0.000
     - +0.054 channel, +0.079 top (fast)
     - 0 (global, first route of the base)
     - 0 (drc passed)
     - 361,612 channel, 484,104 top
   * - r33_trial_repair_rounds
     - working tree after f08dad3 (trial, own build folder on r32's top base)
     - dwarka_tqa
     - top ECO variant eco8 to the final report; second repair round changed nothing; the same slew miss (1.023 ns) and the same 14 trunk misses as r32; not kept
     -
     -
     -
     -
     - 0 router violations
     -
   * - r34_trial_slew_on_new_routes
     - working tree after 1b6650b (trial, own build folder on r32's top base)
     - dwarka_tqa
     - top ECO variant eco9 through three rounds of slew repair on the new routes (63 to 66 nets over the margin each round, new repeaters moved 200 to 276 um); stopped in its detailed route; not kept
     -
     -
     -
     -
     -
     -
   * - r35_trial_slew_sizing
     - working tree after 42fe4ed (trial, own build folder on r32's top base)
     - dwarka_tqa
     - top ECO variant eco10 to the final report; slew sized on the legalised routes with the platform's wire figures; the same repeater failed sign-off's slew (1.047 ns); trunks 10 of 612; not kept alone
     -
     -
     -
     -
     - 0 router violations
     -
   * - r36_trial_layer_rc
     - working tree that became ec80d79 (trial, own build folder on r32's top base)
     - dwarka_tqa
     - top ECO variant eco11 to the final report with wire figures fitted to sign-off's extraction; sign-off electrical, slack and corners pass (--only); flat timing passes all sixteen scenes (slow setup with 0.1.4 +0.328 ns); trunks 11 of 612
     - +0.527
     - 0.000
     - +0.091 (fast)
     -
     - 0 router violations
     -
   * - r38_trial_pin_end_guides
     - ec80d79 with a trial script (own build folder on trial r36's ECO database)
     - dwarka_tqa
     - lower trunk guides only at the pins' facing ends; the detailed route stopped with DRT-0218 on 92 trunk nets; not kept
     -
     -
     -
     -
     -
     -
   * - r37_release_1_1
     - ec80d79 (top from its ECO on; channel and top base of r32, equal in content)
     - both
     - release 1.1: SIGNOFF PASS with the release bars at both levels (channel 30, top 31 checks); own checks pass but the top's clock trunks (11 of 612) and plain channels
     - +0.105 channel, +0.527 top
     - 0.000
     - +0.054 channel, +0.091 top (fast)
     - 0 (global, first route of the base)
     - 0 (drc passed)
     - 361,612 channel, 486,125 top
   * - r39_trial_pin_end_guides_m1
     - 0fca61b with a trial script (own build folder on trial r36's ECO database)
     - dwarka_tqa
     - lower trunk guides only at the pins' facing ends, with the Metal1 guide of a dropped cell; routed clean; trunks 7 of 612 (release 1.1: 11); not signed off, not kept yet
     -
     -
     -
     -
     - 0 router violations
     -
   * - r40_trial_trunk_reroute_fresh
     - working tree before 60c374e (trial, own build folder on trial r39's route)
     - dwarka_tqa
     - trunk nets routed again with Metal2 and Metal3 blocked, on a database loaded afresh; 134 nets taken; the blocked route left 62 violations after nine rounds, the route after it 158; stopped, not kept
     -
     -
     -
     -
     - 158 router violations (stopped)
     -
   * - r41_trial_trunk_reroute_release_route
     - working tree before 60c374e (trial, own build folder on release 1.1's route and ECO database)
     - dwarka_tqa
     - the same with the trunk report's rule (11 nets); on a database loaded afresh the router marked 209 same-net Metal5 spacings at trunk jogs and rerouted 83 trunks off their layers; a second route in the session that drew the wires marks nothing, and the first route alone gives release 1.1's 11 misses
     -
     -
     -
     -
     - 5 router violations (stopped)
     -
   * - r42_trial_trunk_reroute_in_session
     - working tree before 60c374e (trial, own build folder on release 1.1's ECO database)
     - dwarka_tqa
     - route step with the rerouting in its own session: round 1 brought 4 of 11 trunks onto Metal4 and Metal5 with no router violation left; 7 stayed, beside other nets' wires, where the blockages' clearance of 0.5 um across left tracks open; stopped in round 2
     -
     -
     -
     -
     - 0 router violations (round 1)
     -
   * - r43_release_1_1_top_extra_decks
     - 0fca61b (release 1.1's top, release clone)
     - dwarka_tqa
     - sign-off's drc check alone without the release bars, with the kit's extra decks: 862 rules, no violation (6,362 s); density not checked
     -
     -
     -
     -
     - 0 (drc passed, extra decks too)
     -
   * - r44_release_1_2
     - 44a6307 (top from its route step on; channel, top base and top ECO of release 1.1, equal in content)
     - both
     - release 1.2: SIGNOFF PASS with the release bars at both levels (channel 30, top 31 checks), and the kit's extra DRC decks pass at the top (862 rules); the route step reroutes the trunks over the allowance, 11 to 6 of 612; own checks pass but the top's clock trunks (6 of 612) and plain channels
     - +0.105 channel, +0.527 top
     - 0.000
     - +0.054 channel, +0.091 top (fast)
     - 0 (global, first route of the base)
     - 0 (drc passed)
     - 361,612 channel, 486,125 top
   * - r45_trial_trunk_reroute_layers
     - 60c374e with a trial script (own build folder on release 1.1's ECO database)
     - dwarka_tqa
     - trunk rerouting with the signal layers raised to Metal4 and Metal5 inside the route step's session: the router reads the design once a session and takes neither later blockages nor a later layer range; the same 7 trunks stay; stopped
     -
     -
     -
     -
     - 0 router violations (round 1)
     -
   * - r46_trial_all_trunks_blocked
     - 924dbaf with a trial script (own build folder on release 1.2's route)
     - dwarka_tqa
     - every trunk's wire taken and all 613 trunks routed again in a session of their own with 374,592 Metal2 and Metal3 blockages round them: 29,738 router violations in the first round, 29,318 after three; stopped
     -
     -
     -
     -
     - 29,318 router violations (stopped)
     -
   * - r47_release_1_3
     - 46b333a (top from its ECO on; channel and top base of release 1.1, equal in content)
     - both
     - release 1.3: SIGNOFF PASS with the release bars at both levels (channel 30, top 31 checks), and the kit's extra DRC decks pass at the top (862 rules); the ECO puts short trunk links' buffers within 7 um of their drivers, releasing ordinary cells, and the top's trunk misses fall from 6 to 2 of 612; own checks pass but the top's clock trunks (2 of 612) and plain channels
     - +0.105 channel, +0.564 top
     - 0.000
     - +0.054 channel, +0.089 top (fast)
     - 0 (global, first route of the base)
     - 0 (drc passed)
     - 361,612 channel, 485,771 top
   * - r48_trial_short_links_mirrored
     - 254820e (clean clone, build folder a copy of r47's; the route step again in trial variant eco21)
     - dwarka_tqa
     - ECO with short links placed by true pin distance, mirrored cells and released chain buffers (no link left between 7.7 and 25 um); the route step stopped: flow/antenna_pins.tcl left u_regs/_670_/A1 at 185.5 on Metal2 after two diodes, which the router joined above that Metal2 run
     -
     -
     -
     -
     - 0 router violations (before the stop)
     -
   * - r49_trial_diode_under_run
     - cd00ce3 (the route step's script in a session that loads r48's stopped database, trial variant eco22)
     - dwarka_tqa
     - a repeated diode goes under the gate's Metal2 run: u_regs/_670_/A1 under the margin in one round (a diode in the neighbouring row had not helped); trunk rerouting 58, 2, 1 nets; the trunk report fails 1 of 612 (g_deskew[2].u_deskew/t3_clk, 17.7 um off Metal4 and Metal5), both clk_ring links pass
     -
     -
     -
     -
     - 0 router violations
     -
   * - r50_release_1_4
     - cd00ce3 (both levels; channel route step redone, equal in content to release 1.1's)
     - both
     - release 1.4: SIGNOFF PASS with the release bars at both levels (channel 30, top 31 checks), and the kit's extra DRC decks pass at the top (862 rules); the ECO places short trunk links by true pin distance with mirrored cells, a repeated antenna diode goes under its gate's Metal2 run; clock trunks pass at both levels (0 of 285, 0 of 612); every own check passes but plain channels (G3)
     - +0.105 channel, +0.596 top
     - 0.000
     - +0.054 channel, +0.074 top (fast)
     - 0 (global, first route of the base)
     - 0 (drc passed)
     - 361,612 channel, 485,737 top
   * - r51_trial_turned_partitions
     - b9993da and 331986d (branch g3-r180)
     - dwarka_tqa
     - floorplan with u_ch0 rotated 180 and u_ch3 mirrored about X, stage fences beside each partition's pins: channel check passes at placement (b9993da); global route overflowed over u_ch1's east end (5,368 after 20 rounds) and, in a third form, over u_ch3's corner (17,444 after 30); stopped
     -
     -
     -
     - 5,368; 17,444 (global, stopped)
     -
     -
   * - r52_trial_plain_gap_turned_u_ch0
     - 596ac17 (branch g3-r180b) and branch g3-r180c
     - dwarka_tqa
     - plain 37.8 um gap, vertical channel 327.84 um, u_ch0 rotated 180: channel check passes at placement; global route 4,542 after 60 rounds over u_ch3's and u_ch2's corners; stopped
     -
     -
     -
     - 4,542 (global, stopped)
     -
     -
   * - r53_trial_plain_gap_ring_node
     - 8ddb6ec (branch g3-d)
     - dwarka_tqa
     - plain 37.8 um gap, vertical channel 327.84 um, ring node fenced at the spine's east end, partitions as in release 1.4: channel check passes at placement; global route ends with 17 overflows after the router took the trunk rule off one clk_ro net (GRT-0273); the incremental route after the antenna repair took it off three more clock nets and had not ended after 75 minutes (no database of the step, no detailed route)
     -
     -
     - -0.219 (global route, before the ECO)
     - 17 (global)
     -
     - 469,030 after the tree
   * - r54_release_1_5
     - 0d51b5a
     - both
     - release build of the timeout mend with the channel hold ECO that frees sample flops short of setup: channel SIGNOFF PASS with the release bars (30 checks); own checks miss clock trunks (3 of 312, up to 55.6 um off Metal4 and Metal5) and flat timing on the kit's Liberty (slow setup -0.061 ns at u_former/wr_data[32], fast hold -0.020 ns at u_ram_hi/B_ADDR[1]), both from the ECO's route; the top was stopped after its base variant, unsigned
     - +0.108 channel
     - 0.000
     - +0.003 channel (fast)
     - 0 (global)
     - 0 (drc passed, channel)
     - 365,467 channel
   * - r55_release_1_5
     - d933a6a
     - both
     - release 1.5: SIGNOFF PASS with the release bars at both levels (channel 30, top 31 checks); the channel's ECO sizes for setup and repairs hold again on its global route and its route step reroutes trunks over the allowance; clock trunks pass at both levels (0 of 312, 0 of 566) and flat timing on both Liberty revisions; own checks fail at plain channels (G3) and the strict antenna check at the top (one gate at 220.9, no diode); hand-off at afd47bb
     - +0.145 channel, +0.512 top
     - 0.000
     - +0.055 channel, +0.077 top (fast)
     - 0 (global)
     - 0 (drc passed)
     - 365,691 channel, 473,118 top
   * - r56_timeout_mode
     - 2aba594 (clone moved to 427a0c8)
     - both
     - the timeout mend across a change of MODE, both levels built from empty: channel SIGNOFF PASS with the release bars (30 checks); top SIGNOFF FAIL with the release bars (30 passed, drc and lvs among them), clock slew at the typical corner 168.82 ps (limit 150) at two flops of g_deskew[0].u_deskew; top's own checks not run; not released
     - +0.082 channel, +0.647 top
     - 0.000
     - +0.047 channel, +0.088 top (fast)
     - 0 (global)
     - 0 (drc passed, channel)
     - 364,872 channel, 476,190 top
   * - r57_top_clock_slew
     - 9d88d60
     - dwarka_tqa
     - r56's top ECO redone with a buffer for clock sinks over 0.15 ns of slow slew and a diode at every partition output buffer: SIGNOFF PASS with the release bars (31 checks), clock slew at typical 88.2 ps; strict antennas pass; own checks fail at plain channels (G3) and coupling (u_ch1/smp_data[12] 25.3% beside a top Metal2 wire in the channel's edge band); not released
     - +0.449 top
     - 0.000
     - +0.094 top (fast)
     - 0 (global)
     - 0 (drc passed)
     - 476,995 top
   * - r58_release_1_6
     - ab0376e
     - both
     - release 1.6: the top's ECO also keeps its Metal2 and Metal3 off the track beside a channel wire at the edge of the channel's lower-layer obstruction (12 blockages); SIGNOFF PASS with the release bars at both levels (channel 30, top 31 checks); every own check passes but plain channels at the top (G3), coupling among them (longest run 11.4 um, 16.7% at most); the channel is r56's build
     - +0.082 channel, +0.449 top
     - 0.000
     - +0.047 channel, +0.094 top (fast)
     - 0 (global)
     - 0 (drc passed)
     - 364,872 channel, 476,995 top
