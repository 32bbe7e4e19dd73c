r21: top with the gap as a logic channel for channels 2 and 3
=============================================================

Trial 3 of r19 was taken on to a full build of the top on r18's channel
views, from the top's synthesized netlist at eight threads in a worktree of
its own. It ran commit 6e8b72e on branch ``fp3``. In that floorplan
``u_ch3`` is mirrored about X, so its pins face the gap from the gap's west
end, and one fence over the whole gap holds the deskew and event skid of
both channels. The spine is 102.06 um and the gap 151.2 um, in the same
3,140.16 x 1,924.02 um outline, and the log SRAMs move north with the gap
(north edge at 680.40 um against 642.60 um). The build's content stamps
match 6e8b72e's scripts and r18's hold ECO in the channel. The next commit
on the branch, 2cbea4b, changes only the ECO's channel input buffers, and
the run stopped before the ECO.

Floorplan, placement and the clock tree passed. The fence took twice the
cells of the present floorplan::

    rows.tcl: fence channel2_gap holds 2832 cells
    fence.tcl: 465 repeaters and tie cells joined channel2_gap

The grid step could not tie VDD down to the log SRAMs' north edge. It gave
62 warnings from x 1,691 to 3,099 um, across both SRAMs, all like this one::

    [WARNING PDN-0110] No via inserted between Metal4 and TopMetal2 at (2408.9000, 678.7600) - (2413.3100, 680.4000) on VDD

The same step on the present floorplan (r20's base build) gave none.

After the tree, the tree step's report read, with the flow's SDC::

    clock trunks under clock_trunk: 664
    hold buffers: 1165, 20388 um2, 4.37% of 466292 um2 cell area
    slow setup: worst slack -1.776 ns at scan_out[0]
    slow hold: worst slack 0.062 ns at u_smp2/t1_data_q[36]$_DFF_P_/SCD
    fast hold: worst slack 0.050 ns at g_deskew[0].u_deskew/edge_pos[3]$_DFF_P_/D

As in r10 and r20's base build, the worst setup paths are the scan
outputs, which the flow times at the functional clocks. The setup repair
at the tree ended on three of them::

    final |       1 |       8 |        0 |      0 |     0 |    +0.0% |   -1.776 |       -4.5 |       -4.5 |      3 | scan_out[0]

The hold repair started from 979 endpoints, the worst at the log SRAMs'
data inputs (``u_log/u_ram/u_ram_hi/A_DIN[24]``, -1.388 ns), and inserted
1,117 buffers.

Global route
------------

The router's congestion reports after each ten rounds:

=========  =======  =======  =======  =======
Rounds     10       20       30       40
=========  =======  =======  =======  =======
Overflow   1,565    2,442    40       38
=========  =======  =======  =======  =======

In the first 20 rounds most of the overflow sat on single trunk nets, each
at a usage of 200 on tiles with no capacity. After 10 rounds 1,000 of it was
on ``clknet_0_u_smp3/t2_clk`` at the west log SRAM's southwest corner (x
1,685 to 1,706 um, y 540 to 569 um). After 20 rounds 2,199 was on
``clknet_1_1_2_clk_ro`` over ``u_ch0``'s west end (x 1,678 to 1,742 um, y
1,361 to 1,462 um). From round 30 on, no tile held a trunk net at that
usage, and after 40 rounds all 38 lay at the spine's mouth (23 tiles, x
1,678 to 1,714 um, y 1,238 to 1,382 um). That is where the vertical channel
joins the spine, the same place as in trial 3 of r19. The sample, event and
qualified-edge buses cross there, up to three tracks over capacity::

    violation type: Horizontal congestion
        srcs: net:chan_smp_data\[107\] net:chan_smp_data\[124\] ... net:clknet_3_0_0_clk_ro_spine14747_regs
        comment: capacity:23 usage:26 overflow:3
        bbox = (1677.6000, 1324.8000) - (1684.8000, 1332.0000) on Layer -

The run was stopped in the router's 44th round. It had not yet taken the
trunk rule off any net (no GRT-0273). The global route wrote no database::

    [INFO GRT-0102] Start extra iteration 44/100
    make[1]: *** [/opt/orfs/flow/Makefile:549: do-5_1_grt] Terminated

Figures
-------

The r20 column is r20's base build on the present floorplan, from the same
netlist, SDC and channel views, at the same stages.

==========================================  =====================  =====================
Figure                                      r20 base               r21
==========================================  =====================  =====================
Gap / spine height                          113.4 / 139.86 um      151.2 / 102.06 um
Fence cells at floorplan                    1,416                  2,832
Repeaters and tie cells joining the fence   166                    465
VDD vias missing at the log SRAMs           0                      62 (PDN-0110)
Setup at placement, WNS / TNS (flow SDC)    -2.22 / -5.44 ns       -1.97 / -4.50 ns
Hold endpoints before repair at the tree    770 (worst -1.107 ns)  979 (worst -1.388 ns)
Hold buffers after the tree                 799, 3.21%             1,165, 4.37%
Cell area after the tree                    449,053 um2            466,292 um2
Setup after the tree, slow (flow SDC)       -2.029 ns, scan_out    -1.776 ns, scan_out
Hold after the tree, slow / fast            +0.105 / +0.050 ns     +0.062 / +0.050 ns
Trunk nets on the rule                      561                    664
SRAM clock slew, worst                      0.076 ns               0.113 ns
Overflow after 10 rounds                    702                    1,565
Overflow at the end                         0                      38 after 40 rounds
==========================================  =====================  =====================

Placement figures are taken with ideal clocks from the detailed placement
report. The figures after the tree come from the tree step's report and its
repair, and the overflow from the router's congestion reports and its final
report. The channel is timed by its view.

Decision
--------

The floorplan was not taken on as the release. After 40 rounds its
spine's mouth still overflowed, where the present floorplan routes clean,
and the review of the floorplan rejected it (the design review, finding
G3). The present floorplan, that of r16 and r20, was kept, and branch
``fp3`` was not merged. G3 stays open.

What was not checked
--------------------

The run got no further than the global route's 44th round, so it has no
timing at global route and no detailed route, ECO, GDS or sign-off. The
run's sign-off folder holds only the channel's own sign-off of the views that
it used (PASS, cell area 361,305 um2, as in r18). None of the project's own
checks ran on this layout: trunks, channels, IR drop, flat timing, scan
shift. The 62 missing vias were not followed into an IR-drop figure.

The design review's finding G3 quotes the review of this floorplan: the
spine's mouth at 111% of its tracks, 0.174 ns on channel 3's T4 to T5 path,
and one of three VDD straps missing the log SRAMs. The first two are not in
this run's logs or reports, and no report names a path of
``g_deskew[3]``. The logs' side of the third is the PDN-0110 warnings above,
but they do not say how many straps reach the SRAMs.
