r23: release 1.0, one make signoff from a clean checkout
=========================================================

Release 1.0 is commit a8e3078. A clean clone of it, with ``build/`` linked
to an empty folder, ran ``make signoff`` once, uninterrupted, from
16:50:29 to 20:03:15 UTC on 2026-12-25 (3 h 13 min). The run built both levels from
their sources to GDS, ECOs included, ran ``signoff run --release`` at each
level and then every own check with its failing case. Channel stages ran at
four threads and the top's at eight, as the Makefile pins them. A second
flow ran on the same machine for most of the run.

An earlier attempt from commit 86885d6 was cut off with its machine in the
top's ECO and is not part of this record. Commit a8e3078 adds to it the
false paths from ``scan_in`` in ``func`` (run r22), the crossing entry that
lists them, and records and notes. No channel source changed since r18,
and the channel's sign-off figures equal r18's. The top's ECO now reads the
``func`` constraints with the false paths, so the top's layout differs from
r20's from the ECO on.

Sign-off
--------

Both levels passed with the release bars::

    SIGNOFF PASS tqa_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS dwarka_tqa: 31 passed; not applicable: frozen, rebuilt, faults

Lines of note from the top's run::

    PASS  slack        39 of 39 items passed, 101 s
            note: timed by the project's Liberty views as given, not flat: tqa_channel
    PASS  lvs          11 of 11 items passed, 519 s
            note: black boxes, not checked inside: tqa_channel (passed in .../signoff/tqa_channel/report.json)
    PASS  drc          3 of 3 items passed, 920 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  goals        3 of 3 items passed, 0 s

The release bars leave the kit's extra DRC rules and density out at both
levels, and the top's DRC and LVS take the channel as a black box that its
own run passed. Those rules were not run on this release.

==================================  ==============  ==============
Figure (sign-off)                   Channel         Top
==================================  ==============  ==============
Setup, slow / typical / fast        +0.091 /        +0.377 /
                                    +0.625 /        +2.382 /
                                    +0.914 ns       +2.989 ns
Hold, slow / typical / fast         +0.238 /        +0.300 /
                                    +0.117 /        +0.175 /
                                    +0.039 ns       +0.073 ns
Cell area                           361,310 um2     473,470 um2
Wire length                         991,550 um      2,335,700 um
Power (own activity)                28.24 mW        160.7 mW
Die area (goal)                     806,100 um2     6,041,700 um2
==================================  ==============  ==============

The top's setup worst path ends at ``u_earliest/u_t5_gate/u_gate/GATE``
from ``g_deskew[2].u_deskew/edge_pos[11]``; on r20's layout with the same
constraints (r22) it read +0.399 ns. Fast hold is +0.073 ns at
``u_sequencer/cut_pos[13]``'s scan data pin in both modes.

Own checks
----------

=========================  ============================  ============================
Check                      Channel                       Top
=========================  ============================  ============================
Clock trunks               FAIL, 2 of 285                FAIL, 11 of 561
Clock slew                 PASS                          PASS, worst 0.378 ns (slow)
Flat timing, 16 scenes     PASS, slow setup +0.024 ns    PASS, slow setup +0.232 ns
                           (0.1.4), fast hold +0.016 ns  (0.1.4), fast hold +0.019 ns
Hold-buffer area           PASS, 3.44%                   PASS, 4.57%
IR drop                    PASS, 0.095% / 0.092%         PASS, 0.239% / 0.178%
Current density            PASS, Metal1 23.4%            PASS, Metal1 39.3%
Channels                   PASS                          FAIL, 3 stretches
Strict antennas            FAIL, 1 gate at 200.5         FAIL, 1 top gate at 235.0 and
                                                         the channel's gate
Scan shift                                               PASS, 3 chains
Four-state reset                                         PASS
Channel scan outputs                                     PASS
in func
Top scan inputs in func                                  PASS
Coupling screen                                          FAIL, 3 channel nets
Failing cases              each of the 13 caught its
                           planted fault
=========================  ============================  ============================

From the logs::

    clock_trunks tqa_channel: FAIL, 285 trunks, 2 failing
    clock_trunks dwarka_tqa: FAIL, 561 trunks, 11 failing
    FAIL plain channel u_ch2 to u_ch3: 113.40 um at x 9.60 to 820.32 (810.72 um long), no rows (limit 40 um)
    antenna_strict tqa_channel: FAIL, 10 items at 2 gate shapes (31 rules read)
    FAIL gate at (2022.06, 536.40): cumulative ratio 235.0, Ant.b_Metal3, Ant.b_Metal4, ...
    antenna_strict dwarka_tqa: FAIL, 20 items at 4 gate shapes (31 rules read)
    scan shift of dwarka_tqa: PASS
    XCHECK PASS
    FUNC SCAN IN PASS: scan_in[2:0] has no load left for scan_en = 0 and test_mode = 0 (14945 registers kept) ...
    FAIL u_ch1/net2115: 2.47 fF coupled to the other level, 27.1% of its 9.1 fF, over 25%
    FAIL u_ch1/u_detector/_1065_: 1.28 fF coupled to the other level, 100.3% of its 1.3 fF, over 25%
    test-check-antenna-strict: the long Metal1 wire on the gate was caught
    test-check-func-scan-in: the scan enable tied high was caught

The top's trunk misses: ``clknet_1_1_0_clk_core_spine13442_regs`` (40.7 um
of Metal3 outside any guide), ``g_deskew[2].u_deskew/t4_clk`` (148.3 um of
Metal3) and ``g_deskew[2].u_deskew/u_t3_gate/delaynet_98_clk_core`` (101.2
um of Metal3, no Metal4 or Metal5 guide), which the global router drew, and
eight two-pin links of 10.1 to 22.4 um against 10 um. The three top gates at
200.1 to 200.6 of r20 pass on this layout; the log SRAM's ``B_ADDR[0]``
(235.0) and the channel's hold cell behind ``wr_data[4]`` (200.5) remain.
The coupling check's whole-top timing is unchanged by the coupling (slow
``func`` setup +0.232 ns either way), and its worst net moves by 63.6 ps of
setup and 2.8 ps of hold.

Flat timing passes all sixteen scenes with both Liberty revisions, so the
-0.048 ns miss of r20 is gone from the release.

What failed or was not run
--------------------------

* ``make signoff`` ended with status 2 (``make: *** [Makefile:518: signoff] Error 1``), because of the failing own
  checks above.
* The kit's extra DRC rules and the density check were not run (release
  bars), and the top's DRC and LVS did not look inside the channel.
* The coupling is screened, with no noise analysis.
* The run's figures come from the release databases in the clean clone's
  build folder, which is not kept past the session.
