r28: trial of the central column floorplan
==========================================

Review finding G3 stands on the present floorplan: the gap under ``u_ch3``
and the spine's east end are plain channels of 113.40 and 139.86 um, and the
release's channel check fails on them (run r23). This trial tries a
floorplan in which neither exists. Every channel pin moves to the
partition's west short edge, which faces a central logic column between the
two partition columns in every copy. The spine and the gap become 30.24 um
plain channels, and the column takes the width that the die-area goal
leaves.

The trial ran on branch ``g3-column`` from commit 7aaf0b1, in a clone of
its own at four threads for every step, one step at a time. A second tree
and global route of the same placement followed at commit c1728d3, which
gives ``u_earliest`` a clock region of its own. Both levels were built
from their sources. The channel went to its routed base variant without
the hold ECO, and the top read that variant's views (LEF and Liberty
written by ``flow/abstract.tcl`` from its ``6_final`` database). The top
went through placement, the clock tree and global route. The first global
route was stopped in its incremental route after the repair. The second
ran to its end, and no detailed route followed.

What changed
------------

* Channel pins on the west edge on Metal3, 1.26 um apart, groups from north
  to south in the old order (samples, ``qual_*``, events, ring, scan). They
  span y 220.1 to 536.8 um, beside the logic band.
* The channel's abstract LEF cuts its whole Metal1 to Metal3 obstructions
  open round each pin on those layers (0.21 um clearance), since a pin
  inside a whole-layer obstruction can't be reached. The floorplan check
  wants the pins on the west edge in group order from north to south.
* Top outline 3,489.60 x 1,731.24 um (6,041,335 um2 against the goal of
  6,042,000 um2). The column is 549.12 um wide, the spine and the gap
  30.24 um, and the plain channel between ``u_ch1`` and the log SRAMs
  37.80 um, so that the TopMetal2 straps land whole on the SRAMs.
* ``clk_core``, ``rst_core_n``, ``smp1``, ``smp0`` and ``smp2`` on the
  notch's east edge, ``smp3`` on its south edge beside the corner.
* A fence for each channel's deskew and event skid beside its pin group,
  sized from its cells at 45%, and a region for ``u_earliest`` across the
  column at the gap's mouth and south along the column's east half. Each
  fence takes the repeaters on its nets that lie inside it or over its own
  partition. All fences are lifted before the tree. Clock regions are the
  column's south, middle and north rows and the top core.

The first placement stopped in the legaliser's region check::

    [WARNING DPL-0008] Region placement check failed (3).
     u_earliest/_10479_
     u_earliest/t6_after_kind_q\[5\]$_DFF_P_
     u_earliest/wire10316

The region's edges were not on the site and row grid (east edge 2004.36 um,
one box edge at y 572.0 um), so cells of the cut row and site column stood
half outside. Commit 7aaf0b1 puts every fence edge on the grid, and the
second placement passed.

Channel
-------

The channel's size did not move (15,423 cells at sizing, 51.7% at
floorplan). Its floorplan check and its channel check pass::

    check_floorplan: floorplan and scan targets hold
    PASS utilization 51.7% (291873 um2 of cells over 564948 um2 of rows), target 52% +-3 points
    channels tqa_channel: PASS

Global route ended without overflow (1,257,343 um), and the detailed route
with no violations after 18 min 40 s. The tree step's report read::

    hold buffers: 715, 9807 um2, 2.72% of 360135 um2 cell area
    slow hold: worst slack 0.068 ns at u_ring/u_ram/u_ram_hi/A_DIN[30]
    fast hold: worst slack 0.035 ns at u_input/out_samples[16]$_DFF_P_/D

The flow's final report skips timing (``SKIP_REPORT_METRICS``), so the
final database was timed in a session of its own with the flow's OpenRCX
extraction (``6_final.spef``) and the kit's Liberty (0.1.4), with the flow
SDC and then ``constraints/tqa_channel.func.sdc``::

    final timing flow slow max: -0.941 ns at scan_out[0]
    final timing func slow max: 0.014 ns at u_input/u_gate/u_gate/GATE
    final timing func slow min: 0.066 ns at u_ring/u_ram/u_ram_lo/A_DIN[18]
    final timing func fast min: 0.005 ns at u_ring/u_ram/u_ram_lo/A_DIN[18]

As in every earlier channel build, the flow SDC's worst paths are the scan
outputs, which it times at the functional clocks. The base variant has no
hold ECO, so fast hold under the 0.04 ns margin is expected here and is the
ECO's work. The worst setup path ends at the input stage's clock gate.
Release 1.0's channel signs off at +0.091 ns (sign-off extraction, ECO
variant, run r23), which is not the same stage, so the two can't be set
against each other.

The channel's LEF opens 214 holes in its Metal3 obstruction (429 Metal3
rectangles in place of one). The top's pin access before global route gave
no pin without an access point.

Top
---

Sizing gave 19,554 cells and 341,508 um2 of logic, as in release 1.0. The
grid step gave no PDN-0110 warning at the log SRAMs. The fences::

    rows.tcl: fence channel0_column holds 1416 cells, 29308 um2 on 65077 um2 (45.0%)
    rows.tcl: fence earliest_column holds 8029 cells, 95918 um2 on 213005 um2 (45.0%)
    fence.tcl: 426 repeaters and tie cells joined earliest_column

The other three channel fences hold the same 1,416 cells, and 89 to 124
repeaters joined each. Placement density, from the placed and the clocked
databases (cell area over row area, fillers excluded):

=========================  ===============  ===============
Area                       Placed           After the tree
=========================  ===============  ===============
Column, whole              34.5%            40.6%
Column, south row          36.6%            42.0%
Column, middle row         48.2%            55.8%
Column, north row          18.1%            23.6%
Channel fences             46.2 to 46.7%    53.7 to 57.5%
``u_earliest`` region      45.7 / 47.5%     50.0 / 52.5%
Top core                   11.1%            13.7%
=========================  ===============  ===============

The tree step placed nine region buffers and its report read, with the flow
SDC::

    clock trunks under clock_trunk: 500
    hold buffers: 829, 14916 um2, 3.34% of 447055 um2 cell area
    SRAM clock slew u_log/u_ram/u_ram_hi/A_CLK: 0.090 ns
    slow setup: worst slack -1.158 ns at scan_out[0]
    slow hold: worst slack 0.058 ns at u_log/u_ram/u_ram_lo/A_DIN[10]
    fast hold: worst slack 0.050 ns at u_smp1/t1_data_q[15]$_DFF_P_/SCD

The hold repair started from 823 endpoints (worst -1.268 ns at
``u_log/u_ram/u_ram_hi/A_DIN[21]``) and inserted 781 buffers. The setup
repair at the tree started at -2.560 ns inside ``u_earliest``
(``t6_after_kind_q[7]``, T5 to T6) and ended on the scan outputs. Read
again with placement parasitics, the worst T6 path is -0.134 ns. On the
worst T5 to T6 path the launch clock arrives 0.595 ns after the capture
clock (3.359 against 2.764 ns). The launch flop hangs on the middle row's
region tree (``clkbuf_leaf_34_clk_core_middle11116_regs``) and the capture
flop on the south row's, through the T6 clock gate
(``u_earliest/u_t6_gate``), since the row boundary at y 589.68 um cuts the
``u_earliest`` region. The second tree below shows that the boundary is
not what makes the skew.

Global route
------------

The router's congestion reports after each ten rounds:

=========  =====  =====  =====  =====  =====  ======
Rounds     10     20     30     40     50     end
=========  =====  =====  =====  =====  =====  ======
Overflow   158    502    97     60     2      0 (54)
=========  =====  =====  =====  =====  =====  ======

All of it lay round the gap's mouth (x 1,418 to 2,052 um, y 281 to 749
um), where channel 2's and channel 3's wires meet the corner of the
``u_earliest`` region. After 20 rounds 400 of the 502 was on one trunk over
``u_ch1``'s southwest corner, on tiles with no capacity::

    net:clknet_1_0_0_clk_core  capacity:0 usage:200 overflow:200
    bbox = (2044.8000, 590.4000) - (2052.0000, 597.6000)

The first pass took no trunk rule off any net and ended clean::

    Total          1981029        373400           18.85%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 3230164 um

The repair after it then found 94 setup endpoints, all in ``u_earliest``'s
T5 to T6 stage, and left 41 of them::

    0* | ... |   -7.615 |     -194.2 |     -378.2 |     94 | u_earliest/t6_after_kind_q\[7\]$_DFF_P_/D
    final | 11 | 328 | 77 | 0 | 62 | +0.1% | -2.100 | -76.5 | -49.8 | 41 | u_earliest/t6_after_kind_q\[9\]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 71 hold buffers.

The incremental route that follows the repair did not converge. In 37
minutes it took the trunk rule off four clock nets::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: net11124
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_2_0_u_earliest\/t6_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_1_clk_ring
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_5_0_clk_core_south11117_regs

The first three lie at the gap's mouth and beside it, as the tree database
places their pins: ``net11124`` is a ``clk_ring`` trunk from
``clkbuf_0_clk_ring`` (1,756, 868) to a repeater that repair put in the two
rows of the plain channel under ``u_ch1`` (2,189, 569), ``t6_clk``'s trunk
joins buffers at x 1,738 to 1,838, y 485 to 573, and ``delaynet_1_clk_ring``
runs from (1,571, 505) to (1,616, 622). The incremental route prints no
overflow, so its figures are not known. The run was stopped there, and no
global-route database was written::

    make[1]: *** [/opt/orfs/flow/Makefile:549: do-5_1_grt] Terminated

Second tree: a clock region for ``u_earliest``
----------------------------------------------

Commit c1728d3 gives ``u_earliest``'s clock sinks a region buffer of their
own (104 sinks of ``clk_core``), and the tree, global route and repair ran
again on the same placement. The tree step's report read::

    clock trunks under clock_trunk: 539
    hold buffers: 709, 12957 um2, 2.91% of 444602 um2 cell area
    slow setup: worst slack -1.200 ns at scan_out[0]
    fast hold: worst slack 0.050 ns at g_deskew[3].u_deskew/carry_kind_q[10]$_DFF_P_/SCD

The skew on T5 to T6 did not move. Both flops now hang on the same region
buffer, but the T6 gate taps the region's tree three levels above the T5
flops, and the launch clock still arrives about 0.6 ns after the capture
clock (3.251 against 2.653 ns, placement parasitics). The region boundary
was therefore not the cause.

The first pass of global route again ended clean, after 50 rounds:

=========  =====  =====  =====  =====  =====  ======
Rounds     10     20     30     40     50     end
=========  =====  =====  =====  =====  =====  ======
Overflow   119    84     74     26     1      0 (50)
=========  =====  =====  =====  =====  =====  ======

The repair then began at -7.455 ns on 134 endpoints in T5 to T6 and
stopped at -2.702 ns on 18. The incremental route after it took 21 minutes
and took the trunk rule off two nets, and the one after the antenna repair
off two more::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_1_0_0_clk_core
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: delaynet_1_clk_ring
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_0_u_earliest\/t6_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_ro

The step wrote its database after 49 minutes. Timed on it in a session of
its own with global-route parasitics and the flow SDC, the worst path is
-5.692 ns (TNS -127.62 ns), again in T5 to T6::

    4    0.986    1.103    4.829 ^ u_earliest/_08214_/Y (sg13g2_inv_2)
    1    0.006    4.958    9.787 v u_earliest/_08247_/Y (sg13g2_a22oi_1)
    3    0.484    0.216   10.502 v u_earliest/rebuffer11139/X (sg13g2_buf_8)
    2    0.016    1.391   11.893 ^ u_earliest/_08250_/Y (sg13g2_nand2_1)

A net of 0.986 pF with five pins is several millimetres of wire. Its pins
lie within x 1,512 to 1,792 um and y 334 to 641 um, but its guides reach
from the die's southwest corner to y 1,159 um, round ``u_ch2``. The net of
``rebuffer11139`` runs from (1,516, 652) to (1,790, 274), and its guides
reach x 3,470 um, round the top core. Both join the band of the
``u_earliest`` region to its strip down the column's east half, through the
gap's mouth, where channel 2's fence and pins meet the band. The router
finds no room there and goes round a partition. The trunk rules were lost
at the same place in both runs (``clk_ro``'s excepted, which was not
traced), so we take the crowded mouth for the cause of both.

Channel check
-------------

On the placed top (``make check-channels-dwarka_tqa``) both G3 stretches
are gone, but one logic-free stretch of the top core fails::

    PASS plain channel u_ch0 to u_ch1: 30.24 um, no rows (limit 40 um)
    PASS plain channel u_ch2 to u_ch3: 30.24 um, no rows (limit 40 um)
    PASS plain channel u_ch1 to u_log/u_ram/u_ram_hi: 37.80 um, 2 rows without logic (limit 40 um)
    FAIL plain channel u_log/u_ram/u_ram_hi to the core's south edge: 407.35 um at x 3392.64 to 3438.24 (45.60 um long), 103 rows without logic (limit 40 um)

The top core holds its logic at 11% of its rows, and the placer left a
45.6 um column of empty rows under the east log SRAM. The same script on the
first tree's database and on the second global route's database passes
(``channels dwarka_tqa: PASS``), since the tree and hold buffers fill it.
The plain channel under ``u_ch1`` keeps two rows, which hold a few logic
cells in places. The floorplan check passes on the placed top (pin sides,
fences, notch, partitions).

Figures
-------

The r20 column is r20's base build on the present floorplan at the same
stages, as r21 gives it. Its die and channel check are release 1.0's (r23).

==========================================  =====================  =====================
Figure                                      r20 base               r28
==========================================  =====================  =====================
Die                                         3,140.16 x 1,924.02    3,489.60 x 1,731.24
Die area (goal 6,042,000 um2)               6,041,731 um2          6,041,335 um2
Spine / gap / vertical channel or column    139.86 / 113.40 /      30.24 / 30.24 /
                                            199.68 um              549.12 um
Fence cells at floorplan                    1,416                  4 x 1,416 + 8,029
Repeaters and tie cells joining fences      166                    870
VDD vias missing at the log SRAMs           0                      0
Setup at placement, WNS / TNS (flow SDC)    -2.22 / -5.44 ns       -1.84 / -26.16 ns
Hold endpoints before repair at the tree    770 (worst -1.107 ns)  823 (worst -1.268 ns)
Hold buffers after the tree                 799, 3.21%             829, 3.34%
Cell area after the tree                    449,053 um2            447,055 um2
Setup after the tree, slow (flow SDC)       -2.029 ns, scan_out    -1.158 ns, scan_out
Hold after the tree, slow / fast            +0.105 / +0.050 ns     +0.058 / +0.050 ns
Trunk nets on the rule                      561                    500
SRAM clock slew, worst                      0.076 ns               0.090 ns
Overflow after 10 rounds                    702                    158
First pass of global route                  0 before round 20      0 after 54 rounds
Trunk rules taken off (GRT-0273)            0                      4, incremental route
                                                                   (4 again, second tree)
Setup at global route after repair          not recorded           -2.100 ns (-2.702 ns,
                                                                   second tree)
Channel check                               FAIL, 3 stretches      FAIL placed, 1 stretch
                                                                   (top core); PASS after
                                                                   the tree and at global
                                                                   route
==========================================  =====================  =====================

Placement figures are taken with ideal clocks from the detailed placement
report. The worst placement path is a reset retiming path
(``u_reset/g_domain[0].retime_stage2_q[0]`` to ``u_smp2/t1_valid_q``). The
channel is timed by its views, which are the base variant's and carry no
hold ECO.

Decision
--------

The floorplan does what G3 asks of it: the spine and the gap are 30.24 um
plain channels, and the column holds logic over its whole length. Its first
global route converged, with far less overflow than the present floorplan
after ten rounds. It is not ready, for two reasons that meet in one place,
the gap's mouth:

* The earliest-edge stage T5 to T6 misses setup by 2.1 to 2.7 ns at
  global route after repair, and by 5.7 ns once the incremental route has
  detoured its nets. The region splits ``u_earliest`` into a band across
  the column and a strip down its east half, and the nets between them
  cross the gap's mouth beside channel 2's fence. A region in one piece,
  in the middle row between the two fences, is the next thing to try. The
  0.6 ns of skew that the T6 gate's early tap gives the stage stays in
  either tree and is worth a look of its own.
* The incremental route after the repair takes trunk rules off, as the
  rejected floorplans of r19 did, four in each run. The nets lie at the
  gap's mouth and at ``u_ch1``'s southwest corner, one through the two
  rows of the plain channel under ``u_ch1``, which should hold no rows.

The branch was not merged, and G3 stays open. The changed outline and
notch pin order (``smp2`` on the east edge) would also need the plan's
review and chip integration's consent before any release.

What was not checked
--------------------

The first global route was stopped in its incremental route. The second
wrote its database, but no detailed route, ECO, GDS or sign-off of the top
was run, and the lost trunk rules were not followed into the trunk check.
The timing at global route is the flow's and a session's on the flow SDC,
with the channel's base views. The channel had no hold ECO and no
sign-off, its routed views carry only the flow's extraction, and its
timing above is the flow's own (kit Liberty 0.1.4, OpenRCX), not
sign-off's. None of the
project's other checks ran (trunks, IR drop, flat timing, scan shift,
antennas, coupling), and the test cases of the channel check
(``tests/checks/move_log_srams.py``) still expect the 30.24 um channel. The
documents (plan, integration notes, review table, README) describe the
present floorplan and were not changed.

Picture
-------

``runs/r28_dwarka_tqa.png`` is the top of the second tree at global route
(``5_1_grt.odb``, no fill), drawn by ``scripts/layout_picture.py``. The
column's cells cluster round the pin groups and the gap's mouth.
