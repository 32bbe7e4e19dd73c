r15: the top on the routed channel's LEF, at the 75.6 um gap
=============================================================

The top was built again from its synthesized database with the routed
channel's LEF (the r13 release), as the fix of r14 requires, on the r14
floorplan: the gap under ``u_ch3`` 75.6 um high and channel 2's fence in its
east 1,100 um. Three variants were taken to global route at eight threads,
each in a build folder of its own, and judged there. None was routed in
detail.

=====  ===============================================  ==========================  =============
Run    Change                                           Global route                Rounds, time
=====  ===============================================  ==========================  =============
a      none (commit c8d3668)                            588 overflows left          100, 96 min
b      fence fix (below)                                0 overflows                 73, 10 min
c      b and one clock buffer for each region (below)   0 overflows                 36, 2 min
=====  ===============================================  ==========================  =============

Run a
-----

With the routed channel's obstructions, Metal4 and Metal5 lose 16% of their
capacity over the partitions, and 424 of the 484 overflowing gcells had no
capacity at all: wires crossing the channels' own Metal4 and Metal5. They lay
in two places::

    ('H', x 1400-1600, y 500-700)   130 overflows, the gap's mouth on the vertical channel
    ('V', x 0-200, y 700-1200)      165 overflows, over u_ch3's west end

A probe of the placed database (a short script, not part of the project)
found 101 nets with pins both in the gap and in the spine west of the
vertical channel, such as the reset and scan enable repeaters of
``u_smp3``, ``u_regs`` and ``t*_holdoff_q``: a buffer in the gap at
(1,176, 618) um drove flops in the spine at y = 1,302 to 1,314 um. The cause
is ``fence.tcl``. Its walk from the fence's cells through repeaters joined
every repeater west of the vertical channel to the fence, those in the spine
too, and the legaliser then moved them into the gap.

Run b: fence fix
----------------

``fence.tcl`` now joins only repeaters west of the vertical channel and south
of ``u_ch3``'s middle. Gap-to-spine nets fell from 101 to 6, and global
routing ended clean in 10 minutes. Timing at global route (slow, ``func``,
the flow's Liberty)::

    clk_ro   -0.688 ns  g_evt[2].u_skid/out_valid -> g_evt[2].u_skid/out_data[44]
    clk_core +0.045 ns  g_deskew[3].u_deskew/edge_pos[2] -> u_earliest/t5_a_pos_q[26]
    recovery +2.446 ns  (r14 signed off -1.221 ns)

The skid's own paths fail because the fence spreads its 990 cells over 1,100
um, and its ``clk_ro`` leaves hang on nets of up to 1 mm from a branch point
in the vertical channel (``clkbuf_5_1_0_clk_ro_regs`` at (1,423, 616) um
drives a leaf at x = 409 um). The tree builder puts the branch points of one
tree over the whole L, six ``clk_ro`` nets joined the top core and the spine
over ``u_ch1``.

Run c: clock regions
--------------------

``pre_cts.tcl`` splits each clock's register and gate sinks by region and
gives each region a buffer (see the plan's clock structure). The first try
failed: the tree builder skipped every region net with CTS-0105 (``Net
"clk_ro_core" already has clock buffer ... Skipping``) and left 300 sinks on
one buffer, because cells placed by repair count as its own buffers. Marked
as netlist cells, the buffers got a tree each. Global routing then took two
minutes. Timing at global route, read as for run b::

    setup  20 endpoints below zero, worst -0.331 ns at u_ch3/scan_in[0]
           (from u_ch2/scan_out[0]), -0.019 ns at u_earliest/t5_a_pos_q[8]
    hold   8 endpoints below zero at the fast corner

The same tree on the 113.4 um gap with its 650 um fence (run r16, first
build) read no endpoint below zero at global route, so the gap was widened
rather than run c carried further.

What was not done
-----------------

No detailed route, sign-off or own check ran on these variants. Their figures
are the flow's, at global route, with the kit's Liberty (revision 0.1.4).
