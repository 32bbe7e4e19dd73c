r09: channel with scan chains, sign-off
=======================================

The channel was rebuilt from synthesis with the reset synchronizers' test
bypass, the chains stitched after the first global placement, a flow SDC
that leaves ``test_mode`` and ``scan_en`` free, and repair margins of 30% on
slew and load. It was then rebuilt from the clock tree with the post-tree
changes of commit 8808d59 (fanout twins, SRAM clock buffers, dummy loads in
the trunk marking), which left the tree and its figures as they were (285
trunk nets on the rule, 835 hold buffers). Both layouts were judged with
``signoff run signoff/tqa_channel.toml``.

The chains hold 2,512 (``clk_core``), 308 (``clk_ro``) and 127
(``clk_ring``) flops, each ending in a lockup latch and a gate with
``scan_en`` at ``scan_out``.

The first verdict was FAIL on crossings and on the pending rows of r07, which
no longer failed. The reset crossings named the synchronizers' outputs, which
are now OR gates with ``test_mode``; the entries now name the second flops.
The second run, on the rebuilt tree, had only the record to renew::

    PASS  crossings    10 of 10 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed, 913 s
    FAIL  record       14 of 17 items passed
            fail power_mw: 28.246, recorded as 32.981 (within 0.66)
            fail timed_endpoints: 13681, recorded as 7833 (within 157)
            fail wire_length_um: 9.9046e+05, recorded as 7.9168e+05 (within 1.58e+04)
    SIGNOFF FAIL tqa_channel (not signed off): 28 passed; failed: record

=========================  ==================  ====================
Figure                     r07                 r09
=========================  ==================  ====================
Setup slack, worst         +0.149 ns           +0.142 ns
Hold slack, worst          -0.004 ns (fast)    +0.006 ns
Electrical misses          2,964               0
Cell area                  355,102 um2         360,920 um2
Wire                       791,678 um          990,460 um
Timed endpoints            7,833               13,681
=========================  ==================  ====================

The scan paths account for the timed endpoints and much of the wire. Hold
at the sample inputs closed with the port-hold chains stopping at 0.03 ns of
slack and 0.2 ns of setup. The record was not renewed here, since the
channel was rebuilt once more for a renamed scan tie cell (r10).
