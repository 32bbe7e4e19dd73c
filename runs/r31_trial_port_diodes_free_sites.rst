r31: trial of clock port diodes and free-site moves of trunk link buffers
=======================================================================

Run r30 left seven top trunk misses: ``clk_ro`` (55.5 um off Metal4 and
Metal5, through two diodes that the flow's antenna repair after the
detailed route placed 1 and 57 um from the root buffer), two trees and
four two-pin links whose load buffers the legaliser had put up to four
rows from their drivers. This trial changed the top's ECO
(``flow/dwarka_tqa/eco.tcl``) and ran it three times in the working build
folder, eco5 and eco6 from the working tree after commit 34b40b9 and eco7
from that after c81eb71 (which holds eco6), each before its change was
committed. All three ran on r25's routed base with r25's channel views,
as r30 did: the ECO at four threads, its detailed route, fill and final
report at eight (eco7 at four).

Changes
-------

* FREE SITES: the ECO keeps a map of the rows' sites and their cells, and
  puts a cell on the free run nearest a target point and locks it there,
  so that the legaliser moves the new cells rather than it.
* SHORT TRUNK LINKS: the load buffer of each two-pin trunk within 50 um
  (was 30 um) goes to the free sites nearest its driver's output, within
  40 um and six rows, if that brings its input nearer.
* CLOCK PORT DIODES: each gate on a trunk that an input port drives from
  over 500 um gets two ``sg13g2_antennanp`` on the free sites nearest its
  pin, before the trunk is routed.

Form eco5: distance counted alike across and along the rows
----------------------------------------------------------

::

    eco.tcl: 131 buffers moved beside their drivers on short trunk links, 31 left
    eco.tcl: diode port_diode_3 for clk_ro at clkbuf_0_clk_ro, 11.0 um from its pin
    eco.tcl: diode port_diode_4 for clk_ro at clkbuf_0_clk_ro, 12.9 um from its pin
    eco.tcl: 4 diodes at gates behind clock ports
    PASS clk_ro: Metal4 804.7, Metal5 394.1 um; rule clock_trunk (Metal4 0.40/0.42, Metal5 0.40/0.42)
    clock_trunks dwarka_tqa: FAIL, 572 trunks, 12 failing
    fail slew/func/slow_1p08V_125C: 1 pins over; worst u_arbiter/_0917_/A 1.015 ns (at most 1)

``clk_ro`` passes, and the flow's repair gave it no diode of its own. The
twelve misses are eight two-pin links of 10.1 to 12.7 um, most with the
load in the row beside its driver's output, and four trees that r30 had
passed (``u_smp2`` ``t1_clk`` and ``t2_clk`` at 61.8 and 64.7 um,
``clknet_0_clk_ring_vertical13494`` at 71.5 um for nine pins,
``clk_ro_gap13493`` at 39.3 um), each with a Metal2 run where the
detailed router left the trunk's Metal4 guide beside ``u_ch3``'s north-east
corner. Sign-off's electrical check failed on one signal pin.

Form eco6: a step across the rows counted four times
----------------------------------------------------

::

    eco.tcl: 139 buffers moved beside their drivers on short trunk links, 23 left
    eco.tcl: diode port_diode_3 for clk_ro at clkbuf_0_clk_ro, 11.0 um from its pin
    eco.tcl: diode port_diode_4 for clk_ro at clkbuf_0_clk_ro, 9.5 um from its pin
    PASS clk_ro: Metal2 3.8, Metal3 3.2, Metal4 798.5, Metal5 390.7 um; rule clock_trunk (Metal4 0.40/0.42, Metal5 0.40/0.42)
    clock_trunks dwarka_tqa: FAIL, 572 trunks, 7 failing
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    figures: period_ns=7.272 setup_slack_ns=0.12874 hold_slack_ns=0.091734

=====================================  ============  ============  ============
Top, on r25's base                     r30           eco5          eco6
=====================================  ============  ============  ============
Trunk misses                           7 of 572      12 of 572     7 of 572
``clk_ro``                             55.5 um       passes        passes
Trees with runs off the trunk layers   2             4             0
Two-pin links over 10 um               4             8             7
Largest two-pin link                   43.5 um       12.7 um       13.7 um
Sign-off electrical                    19 of 19      18 of 19      19 of 19
Setup / hold (sign-off, worst)         +0.097/+0.073               +0.129/+0.092
=====================================  ============  ============  ============

Every miss of eco6 is a two-pin link between two ``sg13g2_buf_16`` of a
delay chain, at 10.0 to 13.7 um against 10 um of stub allowance. In each
the load sits in the row beside its driver, since no site was free beside
it in its own row, and the router joins the output comb (7.4 um long) at
its far end with a Metal3 jog (``delaynet_14_clk_ro``: 7.7 um of Metal3
and 2.9 um of Metal2).

The trees that failed in eco5 pass in eco6 with no change to their own
cells, so which trees the router takes off Metal4 beside ``u_ch3``'s
corner changes from one placement to the next; eco6's zero is not a fix
of that class.

Form eco7: buffers abutting their drivers, not kept
---------------------------------------------------

A third form put each link's load buffer abutting its driver in the
driver's row where its input then lay within 3 um of the driver's output
pin, and left the signal cells that stood there to the legaliser; the rest
went to free sites as in eco6. It ran as eco6 did, but its detailed route,
fill and final report at four threads::

    eco.tcl: short trunk links: 134 buffers abut their drivers (139 signal cells left to the legaliser), 26 moved to free sites, 2 left
    clock_trunks dwarka_tqa: FAIL, 572 trunks, 4 failing
    fail slew/func/slow_1p08V_125C: 5 pins over; worst u_arbiter/place10522/A 1.045 ns (at most 1), ANTENNA_66/A 1.045 ns (at most 1)
    figures: period_ns=7.272 setup_slack_ns=-0.029767 hold_slack_ns=0.088884

One two-pin link misses (``g_deskew[2]`` ``delaynet_30_clk_core``, 12.7
um, as in eco5 and eco6), but three trees miss again
(``clknet_0_clk_ring`` 51.2 um, ``clknet_3_1_0_clk_core_vertical13488_regs``
39.4 um, ``u_earliest`` ``t6_clk`` 22.0 um), sign-off's slew check fails
on a ``sg13g2_buf_1`` repeater that drives 600 um to ``u_arbiter`` with a
diode from the global-route antenna repair on its net, and setup misses by
0.030 ns from ``u_reset``'s retiming register to ``u_earliest``. This
form was not kept: the committed ECO is eco6's.

Not run: the strict antenna check, the channel checks and the rest of
sign-off at the top.

runs/r31_dwarka_tqa.png is the top of form eco6, drawn by
scripts/layout_picture.py from its final database.
