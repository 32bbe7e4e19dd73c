r53: trial floorplan with a plain gap, a wide vertical channel and the ring node in the spine
=============================================================================================

Runs r51 and r52 turned ``u_ch0`` by 180 degrees so that its stages would
fill the spine's east end, and neither global route converged: channel 0's
buses, running the spine's length, met the other buses at the spine's
mouth. This trial keeps every partition's orientation of release 1.4 and
fills the spine's east end with logic whose pins are there: the ring and
test pins move to the east edge at the spine, and a fence over the spine's
east 400 um holds the ring's first node with the top's registers
(``u_regs``) and the ring output register. The gap under ``u_ch3`` is a
plain channel of 37.8 um without rows, as in r52, the vertical channel
takes its height at 327.84 um (3,268.32 x 1,848.42 um, 6,041,220 um2), and
channel 2's deskew and event skid are fenced beside the gap's mouth. It ran
at eight threads in a worktree of its own (branch ``g3-d``, commit 8ddb6ec)
on release 1.4's channel views and the top's synthesized netlist.

Placement
---------

Timing-driven global placement first stopped in rebuffering on the core
reset tree's root::

    [CRITICAL RSZ-2008] buffering pin u_reset/_09_/Y: wire step options empty

as it had on the free scan nets (run r10). The hook before global
placement now holds the three top reset roots inactive, as it holds
``scan_en`` and ``test_mode``; the resizer step after it buffers them. The
legaliser then failed on four scan cells that the stitching adds after the
fences are made (``scan_lockup_2``, ``scan_out_gate_1`` and ``_2``,
``scan_tie_2``), which placement had put inside the ring node's fence; a
cell that stands inside a fence and belongs to no group now joins it. The
channel check then passed on every channel::

    INFO u_ch0 to u_ch1: 139.86 um with 29 rows and 2949 logic cells, logic
    INFO u_ch1 to u_ch3: 327.84 um with 146 rows and 4135 logic cells, logic
    PASS plain channel u_ch1 to u_log/u_ram/u_ram_hi: 17.64 um, no rows (limit 40 um)
    PASS plain channel u_ch1 to u_log/u_ram/u_ram_lo: 17.64 um, no rows (limit 40 um)
    PASS plain channel u_ch2 to u_ch3: 37.80 um, no rows (limit 40 um)
    channels dwarka_tqa: PASS

The grid step left 58 vias between the log SRAMs' Metal4 supply pins and a
TopMetal2 VDD strap out (PDN-0110 at y 577.96 to 579.60 um) and 77 between
TopMetal1 and that strap at y 581.24 um: the SRAMs' north edge at 579.60 um
lies under that strap's lower edge. Release 1.4 had none. The SRAMs are
63 um (1.25 strap pitches) lower than in release 1.4, not a whole pitch as
the plain channel of 17.64 um was meant to give; 5.04 um would give one.

Clock tree
----------

The tree step's report::

    clock trunks under clock_trunk: 573
    hold buffers: 1482, 25565 um2, 5.45% of 469030 um2 cell area
    slow hold: worst slack 0.086 ns at g_deskew[3].u_deskew/t3_kind_q[7]$_DFF_P_/D
    fast hold: worst slack 0.049 ns at u_log/u_ram/u_ram_lo/A_DIN[17]

The regions in use are the spine (with the strip under the notch), the
vertical channel beside the middle row and the top core; ``u_ch2``'s three
clock pins stay on each clock's own net.

Global route
------------

=========  =======  =======  =======  =======  =======  =======  =======
Rounds     10       20       30       40       50       60       70
=========  =======  =======  =======  =======  =======  =======  =======
Pass 1     1,793    393      245      35       42       35       35
Pass 2     214      178      52       23       15       18       9
=========  =======  =======  =======  =======  =======  =======  =======

After the first pass the router took the trunk rule off one clock net and
began again::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk_ro_spine13585

The second pass stopped when the overflow could no longer fall
(GRT-0230), with 17 left (2 horizontal, 1 vertical at most on a tile),
most of it over ``u_ch2``'s north-east corner at the gap's mouth. The
first pass's overflow at 10 rounds also sat in the way past the log
SRAMs' east ends (configuration nets from the ring node to T3's settings
registers and the sequencer), and was gone by 20 rounds. The repair at
global route left setup at -1.595 ns on ``scan_out[1]``, which the flow
times at the functional clocks as in every earlier top, from -5.643 ns
at the start on ``g_deskew[2].u_deskew/t3_pos_q[15]`` (channel 2's
qualified edges through the gap); hold at -0.219 ns on
``g_deskew[1].u_deskew/t3_valid_q[0]``. The antenna repair put in 199
diodes.

The global route after the antenna repair, an incremental route over the
whole block, ran single-threaded for over 75 minutes and took the trunk
rule off three more clock nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_1_2_clk_core
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_2_0_clk_ro_core13584_regs
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_core_spine13582

It had not ended, and the step had written no database, when these
records were committed; the detailed route, the ECO and sign-off of this
floorplan were not run. The clock trunk report fails any trunk net
without the rule, so the four nets would fail it unless the ECO gives the
rule back before its route and the route keeps it.

What is open
------------

* The gap's mouth is where the overflow stays: ``u_ch2``'s 214 wires leave
  a 37.8 um channel with 180 tracks on Metal3 and Metal5 (review finding
  D1), and the router takes the rest over the partitions' corners. The
  trunk rules that it takes off follow from that congestion.
* The log SRAMs' north edge lies 0.36 um under a TopMetal2 VDD strap, so the
  grid step leaves 58 Metal4 vias at their north ends out; a plain channel
  of 5.04 um under ``u_ch1`` would place them as in release 1.4.
* Timing, hold area, IR drop, antennas and the trunk report of this
  floorplan are unread.
