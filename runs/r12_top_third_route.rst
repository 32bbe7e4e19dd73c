r12: top with the routed channel views, third global route
==========================================================

The top was rebuilt from its floorplan against the views of r11 (commit
d5fe295): the channel LEF with Metal4 and Metal5 obstructed by shape, 0.15
adjustments on Metal4 and Metal5, and 100 rounds of global routing with the
rest of the overflow left to the detailed router.

The clock tree and its repair passed. Slow-corner figures after the tree,
with the flow's SDC:

=================================  =================================
Trunk nets on the rule             451
Hold buffers                       1,030, 4.01% of 453,807 um2
SRAM clock slew, worst             0.049 ns (u_log's B_CLK)
Worst setup                        -1.936 ns at scan_out[2]
Worst hold                         +0.063 ns (slow), +0.047 ns (fast)
=================================  =================================

As in r10, the worst setup path is the scan output, which the flow times at
the functional clocks with ``scan_en`` free.

Global routing converged slowly. The congestion reports after 60 to 90
rounds held 855 to 1,402 markers, nearly all vertical over ``u_ch3`` and
``u_ch1`` where the channels' SRAM bands leave no capacity; after the router
disabled the trunks' rule on a few nets and began again, it reached 605
after 10 rounds, 58 after 40 and 1 after 50. About 130 nets join the logic
gap under ``u_ch3`` to the spine above it (repeaters, the reset tree, the
holdoff and deskew settings, channel 2's ring and scan), and each must go
round ``u_ch3`` through the vertical channel, up to 330 um from its pins.

The step then failed. The repair after global routing added 402 buffers, and
the legaliser could not place one of them::

    [INFO DPL-0034] Detailed placement failed on the following 1 instances:
    [INFO DPL-0035]  u_earliest/wire14910
    [ERROR DPL-0036] Detailed placement failed.

The global-route step took 78 minutes and wrote no database, so the top has
no routed layout, GDS or sign-off run in this release. Fixes for the next
run, not yet tried: place that repair's long-wire buffers where rows exist
(or give its legalisation a larger displacement), and shorten the gap's
detours, for example by keeping the gap's logic near the vertical channel or
by opening a column between each channel's SRAMs.

Scan shift
----------

The scan shift ran on this run's netlist after the tree (written from
``4_cts.odb``, with its clock and hold buffers) and the routed channel of r11
in each partition, by ``tests/scan/run_shift.sh`` as ``make scan-shift`` runs
it on final netlists. Every check passed::

    SCAN PASS chain 0 flush: 12499 bits
    SCAN PASS chain 1 flush: 2179 bits
    SCAN PASS chain 2 flush: 720 bits
    SCAN PASS chain 0 reset synchronizers held at 0: 12462 bits
    SCAN PASS chain 1 reset synchronizers held at 0: 2142 bits
    SCAN PASS chain 2 reset synchronizers held at 0: 683 bits
    scan shift of dwarka_tqa: PASS

The chains hold 12,398, 2,078 and 619 flops through the four channels and
the top. The failing case on the same netlist, with two scan links of the
top crossed, failed chains 0 and 1 and passed chain 2, as it must::

    SCAN FAIL chain 0 flush: 6314 wrong and 0 unknown of 12499 bits, first at cycle 12398
    SCAN FAIL chain 1 flush: 0 wrong and 2179 unknown of 2179 bits, first at cycle 2078
