r51: trial floorplan with both partitions of a row facing its channel from its two ends
========================================================================================

Review finding G3 leaves two plain stretches on releases 1.0 to 1.4: the
gap's west 810.7 um (113.4 um wide, no rows) and the spine's east 380 um
(139.86 um wide, rows without logic). Both are wide because the partitions
of a row line up and all four pin groups face the vertical channel: the
gap's west stretch holds no top wire and no cell, and the spine's east
stretch holds 61 nets (12.3 mm of Metal3) and no logic, read on release
1.4's database.

This trial keeps the outline and the channel views of release 1.4 and
turns two partitions, so that in each channel the pins of one partition
lie at one end and those of the other at the other end: ``u_ch0`` rotated
180 (pins south at the spine's east end) and ``u_ch3`` mirrored about X
(pins south at the gap's west end), with the spine at 102.06 um and the gap
at 151.2 um (trial 3 of r19) and the log SRAMs 50.4 um higher, so that the
TopMetal2 straps cross them as before (17.64 um under ``u_ch1``). Fences hold
each channel's stages beside its pins. It ran in a worktree of its own at
eight threads (branch ``g3-r180``), from the top's synthesized netlist of
release 1.4.

Placement
---------

With one fence over the gap (deskews, event skids and T2 of channels 2 and
3) and one over the spine's east 800 um (channel 0's), the legaliser failed
on 21 cells (DPL-0036): T1 of ``u_smp0`` and ``u_smp3``, drawn toward T2
into rows that only the fences' members may take. A fence for T1 at the
notch's inner corner made the scan stitching's placement without the ports
diverge (GPL-0305); made after that placement, in the hook before global
placement, it placed. Commit b9993da then passed the channel check at
placement for the first time on both channels::

    INFO u_ch0 to u_ch1: 102.06 um with 19 rows and 2280 logic cells, logic
    INFO u_ch2 to u_ch3: 151.20 um with 32 rows and 2879 logic cells, logic
    channels dwarka_tqa: PASS

Global route
------------

The first global route overflowed over ``u_ch1``'s east end (x 2,800 to
3,200 um, y 800 to 1,200 um), 3,382 after 10 rounds and 5,368 after 20.
The nets were channel 0's edges from its deskew (``edge_pos``,
``edge_kind``), ``u_earliest`` and ``clk_ro`` nets: the placer had put
channel 0's deskew in the spine's fence, and its outputs took the way past
the SRAMs' east ends (under 30 um wide) to T5 in the top core. The run was
stopped.

A reading of the floorplan by one reviewer with the requirements and the
plan found the same fault by arithmetic (``doc/design_review.rst``,
finding F1): T4 to T5 has no stage for the wire, and from the spine's east
end channel 0's edges have at least 1,675 um to cover. Two further forms
followed:

=====================================  ==================================================
Form                                   Result
=====================================  ==================================================
Each channel's deskew in a fence of    DPL-0036 on 176 repeaters (``u_arbiter``,
its own beside the vertical channel    ``u_smp0``, ``u_smp3``, ``g_evt[1]``): the spine was
                                       fenced over its whole length, and the repeaters of
                                       other units had no rows within reach
Channel 0's deskew not fenced, the     channel check FAIL at the gap's west end (100.8 um
ways past the log SRAMs closed on      without logic: the placer drew channel 3's T2
Metal2 to Metal4, the spine's and      east); global route 10,535, 16,809 and 17,444
gap's clock buffers within 100 um      overflows after 10, 20 and 30 rounds
of the vertical channel (331986d)
=====================================  ==================================================

In the last form the overflow lay over ``u_ch3``'s north-east corner (x 1,000
to 1,470 um, y 1,000 to 1,400 um), where channel 3's words run from T1 at
the notch's corner down the vertical channel and west along the gap, and
inside the closed ways, which ``scan_in`` (east edge to ``u_ch0``) and the
deskew's nets still had to cross. It was stopped. With ``u_ch3``'s pins at
the gap's west end, channel 3's 65 sample wires run 2.2 mm from the notch
through the vertical channel, the spine's mouth and the gap, as in trials 2
and 3 of r19, and ``u_ch0``'s rotation adds channel 0's buses to the spine's
mouth.
