r30: trial of the fixes for attempt A's sign-off misses and the top's trunks
============================================================================

Attempt A of run r29 failed sign-off on slew at both levels, and the top's
trunks kept misses (runs r27 and r29). This trial ran the changed ECOs in
the working build folder, from the working tree after commit 440a857,
before they were committed.

Channel
-------

The hold ECO now puts an ``sg13g2_buf_4`` beside each SRAM input that a
delay cell drives from over 100 um, or whose slew is over 90% of the SRAM's
limit (0.5952 ns, the smallest ``max_transition`` of its slow Liberty). The
channel's ECO ran at four threads on the channel's base, through detailed
route, fill, final report and GDS::

    eco_hold.tcl: buffer at u_ring/u_ram/u_ram_lo/A_DIN[19], slew 0.3743 ns (limit 0.5952)
    eco_hold.tcl: 20 buffers at SRAM inputs
    eco_hold.tcl: 68 new or resized cells
    antenna_pins.tcl: 6 diodes in 1 rounds

The slew printed is the ECO's reading before the route, with the new hold
buffer's net still without parasitics, which is why the slew rule alone did
not catch A_DIN[19]. Sign-off's parasitics, electrical and slack checks on
the result, each in an output folder of its own::

    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    figures: period_ns=7.272 setup_slack_ns=0.10549 hold_slack_ns=0.053665

=====================================  ===============  ===============
Channel                                attempt A (r29)  r30
=====================================  ===============  ===============
Slew at ``u_ram_lo/A_DIN[19]``, slow   0.5962 ns        passes
Sign-off electrical                    17 of 19         19 of 19
Setup / hold (sign-off, worst)         +0.092 / +0.040  +0.105 / +0.054
=====================================  ===============  ===============

Top
---

The top's ECO now holds the trunk cells from its first legalisation on,
moves each buffer of a two-pin trunk within 30 um beside its driver, and
repairs slew and load once more after its last legalisation. It ran in
flow variant ``eco4`` on r25's routed base with r25's channel views::

    eco.tcl: 138 buffers moved beside their drivers on short trunk links
    eco.tcl: 1197 cells on clock trunks held
    tqa_move_onto_rows: 15 cells moved onto rows

The ECO's own report after its repair at global route still lists slew
over the limit at three pins of the scan enable's fanout (up to 1.09 ns),
on the global router's estimate. The first route at four threads was
stopped and the route step ran again at twelve, through fill and the
final report::

    antenna_pins.tcl: trunk clk_ro routed again on cut guides
    antenna_pins.tcl: 28 diodes in 1 rounds
    clock_trunks dwarka_tqa: FAIL, 572 trunks, 7 failing
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    figures: period_ns=7.272 setup_slack_ns=0.096689 hold_slack_ns=0.07305

=====================================  ============  ============  ============
Top                                    r27           attempt A     r30
=====================================  ============  ============  ============
Sign-off electrical                                  17 of 19      19 of 19
Trunk misses                           12 of 572     7 of 572      7 of 572
Trees with runs off the trunk layers   2             3             2
Two-pin links over 10 um               10            3             4
``clk_ro``                             pass          18.6 um       55.5 um
=====================================  ============  ============  ============

The vertical channel's trees pass, and six of the ten links of r27 do. Left
are ``clk_ro``, whose two diodes from the flow's antenna repair stand 1 and
57 um from its buffer and join it below Metal4 (55.5 um), the trees
``clknet_1_0_2_clk_ro_spine13492_regs`` and ``clknet_1_1_0_clk_ring``
(39.8 and 27.4 um), and four links, two of them delay buffers that the
legaliser could not put beside their drivers (``delaynet_25_clk_ro``
43.5 um, ``g_deskew[3]`` ``delaynet_102`` 24.9 um). Setup at sign-off's
extraction is +0.097 ns on this base (r25), against +0.397 ns in attempt A.

Not run: the channel's own checks, and the rest of sign-off and the own
checks at the top.
