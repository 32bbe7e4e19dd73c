r13: channel hold ECO and sign-off pass
=======================================

The layout of r11 was taken through the hold ECO stage
(``flow/tqa_channel/eco_hold.tcl``, flow variant ``eco``) at commit f900af8
and judged with ``signoff run signoff/tqa_channel.toml --record`` with the
pending row of r11 removed.

The stage first reads sign-off's own extraction of the r11 layout
(``signoff run --only parasitics`` into ``build/signoff/tqa_channel_base``).
With it, OpenSTA in the flow read the fast-corner hold of
``u_ring/u_ram/u_ram_lo/A_DIN[15]`` as -0.042 ns, where sign-off read -0.018
ns; the cause of the difference is below. Hold was repaired to 0.03 ns with
no setup loss allowed: 24 delay cells on 29 endpoints, of which 7 are SRAM
data pins. One endpoint, ``u_input/out_samples[18]``, fed straight from the
port ``smp_data[18]``, was left at -0.036 ns in the flow's reading, since
more delay there would cost setup against the port's 5.6 ns budget.

Two tries failed before the stage took its present form, and are kept in the
record:

* Routing only the nets of the new cells again (incremental global route,
  then the detailed router) stopped with DRT-0415 on a net with old Metal4
  wires when the signal layers were held to Metal2-Metal3.
* With the full layer range it routed clean (0 markers after three rounds),
  but sign-off's extraction then found 40 to 46 clock nets open, trunks that
  the router's repairs around the new cells had rerouted under their rule.

The stage now removes every signal wire and routes the channel again from
global route with the flow's own settings, and the flow's detailed route
(20 minutes at four threads), fill, final report and GDS follow in the
variant. Placement is the base variant's but for the new cells.

Sign-off: **SIGNOFF PASS**, 28 checks passed; frozen, rebuilt, levels,
goals, faults and record are not applicable to the channel.

=========================  ===========  ==========  ==========
Slack (ns), func           slow         typical     fast
=========================  ===========  ==========  ==========
Setup                      +0.157       +0.637      +0.906
Hold                       +0.076       +0.029      +0.001
=========================  ===========  ==========  ==========

Shift mode has the same hold and +3.065 / +3.335 / +3.496 ns of setup.
Other sign-off figures: clock skew 0.282 ns, port skew 0.162 ns, clock-pin
slew at most 70 ps, 19,185 cells of 360,926 um2, 991,070 um of wire, 0
router and 0 DRC markers, 28.2 mW on the workload, IR drop 0.095%.

The fast hold of +0.001 ns is at ``u_input/out_samples[18]``, the endpoint
that the ECO could not repair.

Own checks
----------

Run with ``make -k layout-checks-tqa_channel`` on the same layout and
sign-off outputs.

==========================  =======  ==============================================
Check                       Result   Figure
==========================  =======  ==============================================
Clock slew, every tree pin  PASS     every scene
Hold-buffer area            PASS     3.33% of 360,926 um2
IR drop per rail            PASS
Current density             PASS
Utilization, channels       PASS
Clock trunks                FAIL     14 of 285 trunk nets with Metal2-3 wire past
                                     the allowance
Flat timing                 FAIL     fast hold -0.037 ns at u_input/out_samples[18]
==========================  =======  ==============================================

Liberty revisions
-----------------

Sign-off's timing script reads the standard cells from the flow's platform
folder (``$FLOW_HOME/platforms/ihp-sg13g2/lib``, revision 0.1.3), while the
flow, the ECO and the flat-timing check read the kit's own files
(``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4). The
two differ in their tables. Flat timing run with the 0.1.3 file on this
layout (fast, func) read hold +0.001 ns and setup +0.906 ns, as sign-off
does; with 0.1.4 it reads -0.037 ns. So the gap between flat timing and
sign-off seen in r11 (24 ps) and here (38 ps) is the Liberty revision, not
the derating of the clock network. The flat-timing check keeps the kit's
newer files, and its miss stands open.
