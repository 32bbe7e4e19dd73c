r52: trial floorplan with a plain gap, a wider vertical channel and u_ch0 rotated
==================================================================================

Run r51 showed that with ``u_ch3``'s pins at the gap's west end, channel
3's words run 2.2 mm from the notch to them. This trial keeps ``u_ch3``
mirrored about Y, as in the releases, and makes the gap between ``u_ch2``
and ``u_ch3`` a plain channel of 37.8 um (trial 1 of r19). The height that
the gap gives up widens the vertical channel from 199.68 to 327.84 um
within the same area (3,268.32 x 1,848.42 um, 6,041,220 um2). Channel 2's
deskew, event skid and T2 registers are fenced in the vertical channel
beside the gap's mouth, over 300 um. ``u_ch0`` stays rotated by 180 degrees
with channel 0's event skid and T2 in a fence over the spine's east 800 um,
and T1 is fenced at the notch's corner, as in r51. It ran at eight threads
in a worktree of its own (branch ``g3-r180b``, commit 596ac17).

The channel check passed at placement on both channels::

    INFO u_ch0 to u_ch1: 139.86 um with 29 rows and 2513 logic cells, logic
    PASS plain channel u_ch2 to u_ch3: 37.80 um at x 9.60 to 764.16 (754.56 um long), 2 rows without logic (limit 40 um)
    channels dwarka_tqa: PASS

Global routing did not converge. Its congestion reports, summed:

=========  =======  =======  =======  =======  =======  =======
Rounds     10       20       30       40       50       60
=========  =======  =======  =======  =======  =======  =======
Overflow   8,887    7,446    5,960    6,122    4,528    4,542
=========  =======  =======  =======  =======  =======  =======

Nearly all of it lay on tiles of no capacity over the north-east corners of
``u_ch3`` (x 1,350 to 1,470 um, y 1,050 to 1,300 um) and ``u_ch2`` (y 450 to
600 um), where nets between the vertical channel and the strip under the
notch or the gap cut the corner over the partitions, for example::

    violation type: Horizontal congestion
        srcs: net:qual_kind\[47\] net:u_regs/u_node/net14117 ... net:g_deskew\[3\].u_deskew/t3_pos_q\[31\] ...
        comment: capacity:0 usage:16 overflow:16
        bbox = (1425.6000, 1130.4000) - (1432.8000, 1137.6000) on Layer -

The run was stopped after 60 rounds. The placement showed channel 3's T1
in the corner fence at x 1,557 um and its T2 at x 1,170 um, under the notch
pins, so that its words ran east past the corner and back. A second form
fenced T1 of channels 0 and 2 only (branch ``g3-r180c``); its global route
gave 12,017 overflows after 10 rounds and 22,569 after 20, most of it on
the log SRAM (x 1,800 to 2,650 um, y 400 to 600 um) and again at
``u_ch3``'s corner, and was stopped.
