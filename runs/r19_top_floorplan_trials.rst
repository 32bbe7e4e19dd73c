r19: floorplan trials for the gap under u_ch3
============================================

Review finding G3: the gap between ``u_ch2`` and ``u_ch3`` was 113.4 um high
and its west 810.7 um held no rows, a plain channel almost three times the
40 um limit. The channel check now judges each stretch of a channel by
what it holds, and on r17's top it fails there::

    FAIL plain channel u_ch2 to u_ch3: 113.40 um at x 9.60 to 820.32 (810.72 um long), no rows (limit 40 um)
    FAIL plain channel u_ch0 to u_ch1: 139.86 um at x 2742.24 to 3130.56 (388.32 um long), 29 rows without logic (limit 40 um)

It also fails on the spine's east end (x 2611.68 to 3130.56 in two
stretches), whose rows hold no logic; no trial below changes that.

Three floorplans were taken from the top's synthesized netlist to global
route on r13's channel views, each in a worktree of its own at eight
threads, and judged by the global router's overflow after each ten rounds
(its congestion reports). The previous floorplan routes clean there: on the
same netlist with r18's views (run r20) the router had 702 overflows after
ten rounds and none left before round 20.

Trial 1: plain gap, channel 2's stages beside its mouth
--------------------------------------------------------

The gap was cut to 37.8 um with no rows, and channel 2's deskew and event
skid were fenced in the vertical channel beside the gap's mouth (x 1,485 to
1,670 um, 300 um deep). The outline fell to 3,140.16 x 1,848.42 um. After the
tree the flow had placed 1,356 hold buffers (5.00% of cell area, against 722
and 2.95% on the previous floorplan). The router did not converge:

=========  =======  =======  =======  =======  =======
Rounds     10       20       30       40       50
=========  =======  =======  =======  =======  =======
Overflow   15,022   3,330    7,724    8,994    894
=========  =======  =======  =======  =======  =======

The overflow sat first in the fence's column beside the west log SRAM (x
1,600 to 1,800, y 400 to 600 um), where all of u_ch2's wires turn south,
then in the vertical channel below the spine. At round 56 it took the trunk
rule off a clock net (GRT-0273) and began again (3,319, 4,651 and 9,767
after 10, 20 and 30 rounds). Stopped.

Trial 2: both channels' stages in the gap
-----------------------------------------

``u_ch3`` was mirrored about X, so its pins face the gap from its west end,
and one fence over the whole 113.4 um gap took both channels' deskew and
event skid (2,832 cells, and 611 repeaters and tie cells joined after
placement). The whole gap then held logic. Hold buffers after the tree:
1,088 (4.08%).

=========  =======  =======  =======  =======  =======
Rounds     10       20       30       40       50
=========  =======  =======  =======  =======  =======
Overflow   4,575    7,120    4,105    1,136    937
=========  =======  =======  =======  =======  =======

The overflow lay in the gap (x 800 to 1,200 um), where channel 3's bus and
events cross channel 2's wires, and then round u_ch3's west end. After
GRT-0273 the second pass gave 3,172, 4,282, 1,530, 2,475 and 973. Stopped.

Trial 3: trial 2 with 37.8 um moved from the spine to the gap
-------------------------------------------------------------

Channel 3's bus no longer runs in the spine, so the spine gave the gap 37.8
um (102.06 and 151.2 um, same outline). Hold buffers after the tree: 1,113
(4.21%); slow hold +0.140 ns and fast hold +0.048 ns at the tree.

=========  =======  =======  =======  =======  =======  =======
Rounds     10       20       30       40       50       60
=========  =======  =======  =======  =======  =======  =======
Pass 1     330      61       27       26       24
Pass 2     82       61       42       19       19       18
Pass 3     57       22
=========  =======  =======  =======  =======  =======  =======

Nearly all of it is at the vertical channel's junction with the spine (x
1,600 to 1,800, y 1,200 to 1,400 um), where both sample buses of channels 2
and 3 now turn down. After round 58 of the first pass and after round 60 of
the second the router took the trunk rule off a clock net
(``clknet_3_0_0_clk_ro_spine14734_regs``, then ``clknet_1_1_2_clk_ro``) and
began again. Stopped in the third pass.

Trial 3 is the only one near the previous floorplan, and it was taken on to
a full run with r18's channel (run r21_top_gap_logic_channel), which was
stopped in global routing. It leaves the spine's east end as it was, and the
lost trunk rules would fail the trunk report.
