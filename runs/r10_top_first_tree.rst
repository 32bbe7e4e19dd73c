r10: top clock tree and first global routes
===========================================

The top was taken past placement for the first time, first in a scratch
build against the channel views of r07 and then in the project's build
against the views of r09. Four faults stopped it, each with its own fix.

Placement stopped in timing-driven global placement with ``RSZ-2008``
(rebuffering a pin with no wire steps) once the flow SDC left the scan ports
free. Holding ``test_mode`` and ``scan_en`` at 0 in that step alone passed,
and the resizer step after it buffers both nets (``place_scan_held.tcl``).

The clock tree stopped in its own legalisation with ``DPL-0036`` on 75 clock
buffers of channel 2's fenced deskew stages, since the legaliser admits only
the group's cells inside a fence. The fence is now lifted before the tree
(``pre_cts.tcl``), and the fenced cells stay where placement put them.

The log SRAMs' read clock pins had 0.257 and 0.370 ns of slew after the
tree, against the plan's 0.15 ns. A ``sg13g2_buf_16`` beside each pin took
them to 0.046 and 0.050 ns.

Global routing overflowed badly. With the channel LEF obstructing Metal1 to
Metal5 whole, 16,208 congestion markers lay over the channels, where the
top's repair buffers, arbiter, deskew and clock nets had been routed for want
of a path around them. The channel uses only 7.7% of Metal4 and 18.9% of
Metal5 (r09 global route), so its LEF now obstructs those two layers by its
own shapes. The next global route left about 1,100 markers after 30
iterations, nearly all vertical over ``u_ch3`` and ``u_ch1``: the channels'
SRAM bands block Metal2 to Metal4 across each channel, so north-south routes
have only the vertical channel. The top now keeps 85% of Metal4 and Metal5
for the global router (adjustment 0.15, against 0.3 before).

===============================  ================  =================
Figure after the tree (slow)     r07 views         r09 views
===============================  ================  =================
Trunk nets on the rule           505               493
Hold buffers                     3.99% of cells    4.08% of cells
SRAM clock slew, worst           0.370 ns          0.049 ns
Worst setup (flow SDC)           -1.863 ns         -1.948 ns
Worst hold                       +0.048 ns         +0.050 ns
===============================  ================  =================

The worst setup path ends at ``scan_out[2]``: with ``scan_en`` free, the flow
times the lockup latch to the scan output at the functional clocks. Sign-off
holds ``scan_en`` at 0 in ``func``, and ``shift`` times it at 40 ns. No other
path failed after the tree. Neither global route was judged further; both
runs were stopped.
