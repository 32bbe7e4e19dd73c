r14: first routed top, GDS and sign-off
=======================================

The top of r12 (tree at commit d5fe295, with the r11 channel views) was taken
through global route again with the legalisation fix of commit b2bcc65 (cells
off the rows move onto the nearest row before each legalisation), then
through detailed route, fill, final report and GDS with the flow's own
steps, eight threads. The channel inside is the base layout of r11, not the
hold ECO's of r13, because two top runs begun on the r13 views (r14b, r14c
below) did not finish global routing in time. Sign-off ran as
``signoff run signoff/dwarka_tqa.toml -D BLOCK=<the r11 channel results>``.

Flow
----

===========================  =============================================
Step                         Result
===========================  =============================================
Global route                 0 overflow after 100 rounds with two restarts
                             (the router dropped the trunk rule on six
                             clock nets and began again), 59 minutes
Repair after it              419 buffers; 260 cells moved onto rows before
                             legalising, the farthest 454 um; no DPL-0036
Hold repair after it         -1.437 ns left at g_evt[2].u_skid (flow's
                             reading, shift paths with scan_en free)
Detailed route               0 markers after 20 minutes, 0 antenna
                             violations
Final report, GDS            4 channel GDS merged, no orphan cells
===========================  =============================================

Sign-off
--------

**FAIL**. Passed: lock, design, size, equiv, structure, bench, crossings,
placement, coverage, grid, antenna, parasitics, corners, gatesim, power,
constrained, exceptions, sdc, routing, ir, rtl, mutants. Failed::

    FAIL  lvs     42 shorts; 522 faults at the macro's edge (a wire touches
                  the channel's inner Metal2 or Metal4)
    FAIL  macros  lef/tqa_channel: 5 differences from the LEF that the layout
                  was made with (obstructions on Metal1 to Metal5)
    FAIL  slack   setup func slow -3.596 ns (220 of 7,062 endpoints),
                  g_evt[2].u_skid/out_valid to in_ready; recovery func slow
                  -1.221 ns (445 of 738), u_reset retime to u_sequencer;
                  hold fast -0.044 ns (3 endpoints), at u_log/u_ram/u_ram_hi/A_DIN[0]
    FAIL  electrical  slew slow: 128 pins over 1 ns, worst 4.112 ns at
                  u_arbiter/place11804/A; load: 3 pins
    FAIL  clocks  clock-pin slew 898 ps (typical) at u_log/rd_data[14];
                  port skew of clk_ring in shift 1.341 ns (at most 1.2)

The run did not end: its DRC step was still going after two hours, when the session had to stop, so the run printed no verdict line. The failures above are the checks that had finished.

Causes, read from the reports:

* **Shorts and macro LEF.** The top's synthesized database was made with
  the placed channel's views, and every later stage keeps the partition
  master it holds. So the top was placed and routed against the placed
  channel's LEF, which has none of the channel's routed Metal4 and Metal5
  wires, and the top's wires cross them. Two runs (r12 and this one) carried
  the fault; the routed views were read only for timing. Fixed in commit
  1955ac5: the top's ``1_synth.odb`` is made with the routed views.
* **Setup and clock slew.** The gap under ``u_ch3`` holds channel 2's event
  skid and deskew, and the tree builder clusters clock sinks by straight
  distance across the channels. A probe over the tree's database (a short
  script, not part of the project) found five clock nets in this tree, and
  13 in r14c's, whose driver and some sinks lie on opposite sides of a
  channel in a straight north-south line; such a net must go round through
  the vertical channel. At global route, ``clknet_5_27_0_clk_ro_regs``
  loaded its driver with 0.91 pF and its leaf ``clkbuf_leaf_16_clk_ro_regs``
  in the gap arrived 2.2 ns after the other leaves; on the final layout that
  leaf's input slew is 1.55 ns (slow). The skid's late clock gives the
  -3.6 ns setup and the hold that repair left at -1.4 ns.
* **Recovery.** The reset retiming flops sit in ``u_reset`` and reach 738
  reset pins over the whole L, many round ``u_ch3`` and ``u_ch1``.
* **Slew.** ``u_arbiter``'s nets between the gap and the spine are routed
  round ``u_ch3``; 128 pins are over the 1 ns limit at the slow corner.

Own checks
----------

==========================  =======  ==============================================
Check                       Result   Figure
==========================  =======  ==============================================
Scan shift (r11 channels)   PASS     12,398 / 2,078 / 619 flops, R2 pattern included;
                                     crossed case fails chains 0 and 1
Hold-buffer area            PASS     4.60% of 469,015 um2
IR drop per rail            PASS     VDD 2.37 mV (0.198%), VSS 1.62 mV (0.135%)
Current density             PASS     Metal1 at 25.4% of its limit, vias at 5.5%
Channels                    PASS
Clock trunks                FAIL     41 of 451 trunk nets with Metal2-3 wire past
                                     the allowance
Clock slew                  FAIL     every scene; 1.547 ns worst (slow) at
                                     clkbuf_leaf_16_clk_ro_regs/A
Flat timing                 FAIL     slow setup -3.762 ns at g_evt[2].u_skid;
                                     fast hold -0.071 ns at u_log/u_ram/u_ram_hi/A_DIN[0]
==========================  =======  ==============================================

The clock-slew, IR, current-density and flat-timing checks read this run's
sign-off outputs; flat timing read the r11 channel netlist with sign-off's
extraction of it (``build/signoff/tqa_channel_base``), the channel that this
top holds.

Runs begun on the r13 views
---------------------------

* r14b: the top from its floorplan on the r13 views, with Metal4 given no
  capacity inside the channels. Global routing overflowed 3,516 gcells after
  10 rounds and 1,016 after 60 (and restarted once); stopped.
* r14c: the same tree without that adjustment: 18 overflows left after 100
  rounds (16 minutes), then the incremental routes after repair ran for
  over 40 minutes each with that overflow; stopped. Both runs also held the
  placed channel's LEF, so neither would have routed clean.

DRC
---

Not judged: the KLayout deck ran for over two hours on the top's GDS
(4 channel copies and the top, 5.9 mm2) and was ended by the stop. The next
top run should first be judged without DRC (``--only``), as the flow's notes
advise for a top, and DRC given its own run.
