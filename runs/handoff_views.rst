Hand-off views of the r17 release, gathered and read back
=========================================================

The hand-off to chip integration is built by ``make handoff`` and read back
by ``make handoff-readings`` (``scripts/handoff/handoff.mk``). This run used
the r17 release: the top's ``eco`` variant (its fourth ECO form), the
channel's ``eco`` variant of r13 with its routed views, and the sign-off
runs of both levels on them, each SIGNOFF PASS. The release files were
copied into a build folder of their own, and make was told to take the two
levels' final databases and GDS as they are (``-o``), so nothing upstream
of the views was rebuilt. The gathering, readings and failing cases below
ran at commit de462be.

Gathering
---------

``make handoff`` gathered 21 files, 245.7 MB, into ``build/handoff``. In an
earlier run on the same release (commit cb3edd1) it wrote the top's LEF and
three Liberty views again, each Liberty view in its own OpenROAD session
(the ``views-dwarka_tqa`` target), and the rewritten files were byte for
byte those of the release. The manifest begins::

    Hand-off of dwarka_tqa, built from commit de462beacb3dbe0035670ebff5e579d8a5808db6

    sign-off of dwarka_tqa: PASS (version 1.6d, 43 inputs unchanged)
    sign-off of tqa_channel: PASS (version 1.6d, 38 inputs unchanged)
    clock trunk report of dwarka_tqa: FAIL, 567 trunks, 56 failing

The collector compared every input that either sign-off run recorded (RTL,
constraints, the top's database and GDS, the channel's views and GDS) with
the files as they are now, and each matched its recorded SHA-256. The clock
trunk report goes along with its verdict, as the open item of the README
says. The run took 68 s with the top's views written again and 5 s when
they are current.

The generated tables of ``doc/integration.rst`` (outline, pins, supplies,
clocks, scan chains) were written from the release by ``make
integration-tables``. They correct the outline's height to 1,924.02 um (the
notes gave 1,886.22 um), and ``make handoff`` checks them before it gathers
anything.

Readings
--------

===========================  ==========  ====================================================
Reading                      Result      Figures
===========================  ==========  ====================================================
LEF with GDS, KLayout        PASS        3,140.16 x 1,924.02 um in both; 374 pins, each LEF
                                         shape matched by a GDS pin shape and label;
                                         ``tqa_channel`` placed 4 times, its 233 cells equal
                                         to the channel's release GDS
Liberty, OpenSTA             PASS        slow, typ, fast: one cell, 372 signal pins with
                                         the LEF's names, 282 setup and 279 hold arcs,
                                         88 rising-edge and 3 falling-edge output arcs
Netlists and SPEF, flat      PASS        13 of 13 result lines equal to the release's
timing                                   (slow and fast, ``func`` and ``shift``)
Port margins against         FAIL        28 of 87 port groups agree, 59 differ; the views
sign-off                                 carry no derate (below)
===========================  ==========  ====================================================

From the KLayout reading::

    PASS size: LEF 3140.160 x 1924.020 um at (0.000, 0.000), GDS die area 3140.160 x 1924.020 um at (0.000, 0.000)
    PASS pin names: 374 in the LEF, 374 labelled in the GDS
    PASS pin shapes: 374 LEF shapes, 0 without the same GDS pin shape and label
    INFO LEF obstruction on Metal1: 100.0% of the outline
    PASS block tqa_channel: 4 placements, 233 cells and 166143 shapes of its own, identical to .../tqa_channel/eco/6_final.gds

From the OpenSTA reading of the slow view::

    PASS 1 library and 1 cell read from dwarka_tqa_slow.lib
    INFO dwarka_tqa_slow/dwarka_tqa: nom_process 1.0, nom_voltage 1.08, nom_temperature 125.0, time_unit 1ns
    PASS 372 signal pins, the same names as the LEF's

The flat timing check read the hand-off's netlists, SPEF, constraints and
grade script from the hand-off folder and gave the release's lines, the
known miss among them::

    SAME slow func setup: FAIL WNS -0.124 ns, TNS -0.124 ns, worst at u_ch0/u_detector/last_setting_q[1]$_DFF_P_/SCD
    SAME fast func hold: PASS WNS 0.010 ns, TNS 0.000 ns, worst at u_ch1/u_ring/u_ram/u_ram_hi/B_ADDR[5]
    same_timing: PASS, 13 lines of the release

Port margins against sign-off
-----------------------------

``scripts/handoff/port_margins.py`` puts each Liberty view in a one-instance
wrapper in OpenSTA, with the budgets of ``[[timing.port]]`` counted from the
mean clock arrival that sign-off measured, the ``sg13g2_buf_4`` driver and
the 10 fF load, and takes the worst margin of each port group. Sign-off's
figure is the worst slack of the group's ports in its per-endpoint list
(``timing/MODE/CORNER/sta.tsv``), checked against the report's
``output_setup`` and ``output_hold`` items. The same budgets are also timed
flat on the top three ways, which splits each difference into four terms:

* model: view against the top underated on the Liberty files and
  extraction that the view was written from (kit Liberty, the flow's SPEF);
* derate: that against the same with the grade's derates;
* inputs: that against sign-off's Liberty files and extraction;
* reference: that against sign-off, which counts each budget from one
  register's derated arrival instead of the mean.

The first reading timed the wrapper with ideal clocks. OpenSTA then takes
the block's clock tree off every arc of the view, and the margins were
wrong by about the insertion delay:

=======================  =========  ==============  ==========
Slow ``func``            Ideal      Propagated      Sign-off
=======================  =========  ==============  ==========
``smp*`` input setup     -0.418 ns  +1.810 ns       +1.363 ns
``trig_*`` output setup  +5.581 ns  +2.587 ns       +2.170 ns
``trig_*`` output hold   -1.882 ns  +0.345 ns       +0.514 ns
=======================  =========  ==============  ==========

With propagated clocks the views reproduce their own underated timing: the
model term is -0.050 to +0.076 ns at the slow corner and under 0.033 ns at
the others. The derate term is +0.12 to +0.50 ns at the slow corner, +0.08
to +0.32 ns typical and +0.06 to +0.22 ns fast. OpenSTA's
``write_timing_model`` leaves ``set_timing_derate`` out of the model, so the
grade's derates, which ``flow/abstract.tcl`` reads with the flow's SDC, are
not in the views. The inputs term, the kit's Liberty revision and the flow's
extraction against sign-off's, is -0.15 to +0.19 ns, and the reference term
is up to 0.22 ns either way (negative for outputs, positive for inputs). A
group agrees where its difference is within its model and reference terms
and 10 ps; the 59 that differ do so by the derate and inputs terms. The
worst rows at the slow corner::

    mode   corner ports               check     view     own  graded derated signoff    diff   model  derate  inputs   refer  verdict
    func   slow   ring_* in           setup   19.811  19.823  19.323  19.295  19.130   0.681  -0.012   0.501   0.028   0.164  DIFFER 1 of 9 ports, worst ring_in_sync
    func   slow   smp* in             hold     1.140   1.099   0.711   0.741   0.519   0.622   0.041   0.388  -0.029   0.222  DIFFER 260 of 260 ports, worst smp1_data[63]
    func   slow   trig_* out          setup    2.587   2.519   2.049   1.948   2.170   0.417   0.068   0.470   0.101  -0.222  DIFFER 11 of 11 ports, worst trig_valid
    func   slow   trig_* out          hold     0.345   0.356   0.197   0.292   0.514  -0.169  -0.011   0.159  -0.095  -0.222  AGREE 11 of 11 ports, worst trig_pos[4]
    port_margins dwarka_tqa: FAIL, 28 agree, 59 differ, 0 with the view off its own timing

One trial outside the script set the grade's derates on the wrapper: the
output arcs scale (``trig_valid`` slow setup +2.110 ns against +2.049 ns
derated flat), but the input constraints do not (``ring_in_sync`` slow
setup +19.808 ns against +19.323 ns). The fix belongs in the view writer,
which must derate the block itself, and is not made here; the integration
notes say to budget with sign-off's port margins until then.

The ``scan_out`` ports have no sign-off figure in ``func``, where they are
0, but the view times their falling-edge arc against the ``func`` budget and
reads -0.50 to -1.96 ns (fast to slow). Some ports have no sign-off figure,
because sign-off lists only each endpoint's worst path, and are left out of
the comparison: ``ro_ready``'s hold in ``func`` and eight of the nine
``ring_*`` inputs.

Failing cases
-------------

``make test-handoff`` passed: each check failed once on its bad input.

====================================  ==============================================================
Target                                Bad input and the line that caught it
====================================  ==============================================================
``test-check-integration-tables``     ``smp0_data[5]`` moved 0.63 um in a database copy:
                                      ``FAIL pins: 2 lines differ``, 1,461.60 against 1,462.23 um
``test-handoff-missing``              the top's slow SPEF left out: ``handoff: FAIL, 1 inputs are
                                      missing``, and no folder written
``test-handoff-read-layout``          ``trig_valid`` renamed in the LEF: ``FAIL pin names ...
                                      only in the LEF: trig_valid_x``
``test-handoff-read-liberty``         the slow view cut in half: ``Error: ... line 3904, syntax
                                      error``
``test-handoff-read-timing``          one setup WNS changed by 0.1 ps: ``FAIL slow func setup``
``test-handoff-port-margins``         ``smp0_data[3]``'s slow setup arcs 2 ns later: ``FAIL``, the
                                      view 1.226 ns off its own timing
====================================  ==============================================================

What failed or was not checked
------------------------------

* ``make handoff-port-margins`` fails: 59 port groups differ from sign-off,
  by the views' missing derates and the Liberty and extraction terms above.
* Flat timing fails at slow ``func`` setup (-0.124 ns), as the release does;
  the hand-off only reproduces it. The check covers the slow and fast
  corners, not the typical one.
* The clock trunk report fails (56 of 567 trunks), as the release does.
* The channel's views were not written again in this run, because make
  found them current; only the top's were.
* ``make handoff-readings`` took 7.5 minutes at ``-j2`` (flat timing of the
  release and of the hand-off, 2.7 minutes each, and the port margins with
  their 18 flat sessions), and ``make test-handoff`` 4.7 minutes.

On r20
------

Run again on the r20 release (top ``build/signoff_r20c``, channel r18 with
its sign-off of the present bench), with ``SIGNOFF_OUT`` pointing at those
runs. ``make handoff`` gathered 22 files, 246.1 MB, at commit 13f15cf::

    handoff: sign-off of dwarka_tqa: PASS (version 1.6d, 44 inputs unchanged)
    handoff: sign-off of tqa_channel: PASS (version 1.6d, 38 inputs unchanged)
    handoff: clock trunk report of dwarka_tqa: FAIL, 561 trunks, 10 failing

``make integration-tables`` rewrote the outline, pin, supply, clock and scan
tables; its scan walk had stopped on a buffer that the repair left driving
only two antenna diodes (``rebuffer15228`` on ``chan_scan[3]``), and now
passes such a branch. The readings (``make -j2 handoff-readings``):

===========================  ==========  ====================================================
Reading                      Result      Figures
===========================  ==========  ====================================================
LEF with GDS, KLayout        PASS        3,140.16 x 1,924.02 um in both; 374 pins matched;
                                         ``tqa_channel`` placed 4 times, 234 cells equal to
                                         the channel's release GDS; Metal1 to Metal3 and
                                         OVERLAP obstruct 86.4% of the outline (the L)
Liberty, OpenSTA             PASS        slow, typ, fast: one cell, 372 signal pins
Netlists and SPEF, flat      PASS        25 of 25 lines equal to the release's, both
timing                                   Liberty revisions
Port margins against         FAIL        28 of 90 port groups agree, 62 differ; the views
sign-off                                 still carry no derate
===========================  ==========  ====================================================

The flat timing comparison first read only one line: flat timing's lines now
name the Liberty revision, which ``scripts/handoff/same_timing.py`` did not
parse, so it compared the level's verdict alone and passed. It now reads
the new form and fails when the release's log holds no result line; its
failing case was run again and caught the changed figure. The generated
clock table gives ``clk_ro`` at the fast corner an earliest insertion of
0.729 ns and a latest of 0.581 ns from the view's clock tree arcs.

A later session on the same release read why. It loaded the top's released
database with the three fast Liberty files, ``6_final_abstract.sdc`` and
``6_final.spef``, as ``flow/abstract.tcl`` does, and its own
``write_timing_model`` gave ``clk_ro`` arcs equal to the view's. With the
derates unset (the view has none),
``report_clock_latency -clock clk_ro -include_internal_latency`` printed::

    rise  0.72872 network latency u_log/rd_ptr_q[0]$_DFF_PN0_/CLK
                  0.56931 network latency u_ch0/clk_ro
          0.00000 0.43934 internal clock latency
          0.72872 1.00865 latency

The model writer picks the latest sink by its whole insertion
(``u_ch0/clk_ro``, with the channel's own tree behind the pin) but writes
only the network part, 0.569 ns, as ``max_clock_tree_path``. The typical
view's rise arc is short in the same way (0.777 ns against 1.366 ns). At
slow, and for ``clk_core`` and ``clk_ring`` at every corner, the latest sink
is a top register and the arcs are right. Over all 853 ``clk_ro`` sinks the
fast insertion is 0.729 to 1.012 ns at the top's own registers and up to
1.039 ns with the channels. The integration notes give these figures, and
the views are not corrected.

On release 1.0
--------------

Release 1.0 (run r23) was gathered in its own clean checkout, right after
its ``make signoff``. ``make handoff`` first stopped on the generated clock
table of the integration notes, whose insertion figures had moved by up to
8 ps with the new top (``FAIL clocks: 12 lines differ between
doc/integration.rst and the database``). ``make integration-tables``
rewrote them, and the collector then refused the checkout with the edit
uncommitted (``handoff: FAIL, the checkout has uncommitted changes``). With
the notes committed as 011cd6e on top of a8e3078, which changes nothing
else, it gathered the release::

    Hand-off of dwarka_tqa, built from commit 011cd6efb350ee97838443b3cfce201ec783a684
    sign-off of dwarka_tqa: PASS (version 1.6d, 44 inputs unchanged)
    sign-off of tqa_channel: PASS (version 1.6d, 38 inputs unchanged)
    clock trunk report of dwarka_tqa: FAIL, 561 trunks, 11 failing
    handoff: PASS, 22 files, 246.2 MB, commit 011cd6efb350, in build/handoff

The readings (``make -j2 handoff-readings``):

===========================  ==========  ====================================================
Reading                      Result      Figures
===========================  ==========  ====================================================
LEF with GDS, KLayout        PASS        3,140.16 x 1,924.02 um in both; 374 pins matched;
                                         ``tqa_channel`` placed 4 times, 234 cells equal to
                                         the channel's release GDS
Liberty, OpenSTA             PASS        slow, typ, fast: one cell, 372 signal pins with the
                                         LEF's names, 282 setup and 279 hold arcs
Netlists and SPEF, flat      PASS        25 of 25 lines equal to the release's, both
timing                                   Liberty revisions
Port margins against         FAIL        29 port groups agree, 43 differ, none with a view
sign-off                                 off its own timing; the views carry no derate
===========================  ==========  ====================================================

The ``clk_ro`` arcs of the fast view read 0.727 to 0.577 ns. In a session
of the released top with the fast Liberty files, the abstract's SDC and
``6_final.spef``, with the derates unset, ``report_clock_latency -clock
clk_ro -include_internal_latency -digits 3`` gave::

    rise -> rise
        min     max
      0.000   0.000 source latency
      0.727         network latency u_log/rd_ptr_q[0]$_DFF_PN0_/CLK
              0.566 network latency u_ch0/clk_ro
      0.000   0.439 internal clock latency
    ---------------
      0.727   1.005 latency

so the fault of the model writer stands as on r20, and the integration notes
give the figures. The failing cases of the readings (``make test-handoff``)
were not run again on this release.
