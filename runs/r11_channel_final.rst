r11: channel final layout of this release
=========================================

The channel was rebuilt from its floorplan at commit d315f51, after the scan
tie cells took names of their own, and judged with ``signoff run
signoff/tqa_channel.toml --record``. The new placement moved the tree and the
repair, so the figures differ a little from r09. The project's own checks ran
on the same layout and sign-off outputs (``make check-*-tqa_channel``).

The verdict was FAIL on one hold endpoint at the fast corner, in both modes::

    FAIL  slack        34 of 36 items passed
            fail hold/func/fast_1p32V_m40C: -0.018365 ns (at least 0), u_former/wr_data[15]$_SDFF_PN0_/Q to u_ring/u_ram/u_ram_lo/A_DIN[15]; 1 of 6010 endpoints miss
    PASS  drc          3 of 3 items passed, 742 s
    SIGNOFF FAIL tqa_channel (not signed off): 27 passed; failed: slack

The path runs from the event former through a hold delay cell and two
repeaters into an SRAM data pin, whose hold time is 0.34 ns; the SRAM's clock
comes through nine balancing buffers. The flow's hold repair met it at its
estimate with a margin of 0.05 ns, and the routed extraction is 18 ps short.
The miss stands in ``signoff/pending``. A hold ECO on the routed database is
the planned fix and is not written yet. The run was not repeated with the row
in place.

=========================  ===========  ==========  ==========
Slack (ns), func           slow         typical     fast
=========================  ===========  ==========  ==========
Setup                      +0.106       +0.640      +0.911
Hold                       +0.082       +0.035      **-0.018**
=========================  ===========  ==========  ==========

Other sign-off figures: clock skew 0.280 ns, port skew 0.165 ns, clock-pin
slew at most 70 ps (typical), cell area 360,441 um2, 990,439 um of wire
(59,000 um on Metal4, 139,000 um on Metal5), 0 router and 0 DRC markers,
28.2 mW on the workload, IR drop 0.095% (VDD) and 0.092% (VSS).

Own checks
----------

==========================  =======  ==============================================
Check                       Result   Figure
==========================  =======  ==============================================
Clock slew, every tree pin  PASS     0.242 ns worst (slow, at clkbuf_0_clk_core/A)
Hold-buffer area            PASS     3.23% of 360,441 um2
IR drop per rail            PASS     1.14 mV VDD, 1.11 mV VSS
Current density             PASS     Metal1 23.7% of 1.0 mA/um, vias 3.1%
Utilization, channels       PASS     51.7%; plain channels 15.0 to 15.4 um
Clock trunks                FAIL     13 of 285 trunk nets with Metal2-3 wire past
                                     the allowance of 5 um a pin
Flat timing                 FAIL     fast hold -0.042 ns at the same SRAM pin
==========================  =======  ==============================================

The trunk misses are short nets from a clock gate or delay buffer to the next
buffer (10 to 15 um, wholly on Metal2 and Metal3) and a few gated branches
with long Metal2-3 stubs; the global router's clock layer range does not
reach a net inside one routing cell. Flat timing reads the same netlist and
SPEF as sign-off but finds the hold miss 24 ps worse: its launch clock
arrives 17 ps earlier and its capture clock 12 ps later than in sign-off's
report, so the two apply the grade's derates to the clock network
differently. The cause was not settled.
