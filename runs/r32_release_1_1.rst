r32: release 1.1
================

Release 1.1 is commit 42b3750, built from a clean clone with ``build/``
linked to an empty folder. The build took two ``make`` invocations in that
clone, and its sign-off was run as the commands of the ``signoff`` target,
by hand, so that the levels could overlap:

* ``make signoff`` of commit ad99a50 (04:28 to 05:55 UTC) built the channel
  from its sources through its ECO, GDS and routed views, and the top
  through its clock tree. The top's base stopped in the flow's global route
  step: the incremental route after the flow's timing repair ended with
  GRT-0116 (congestion), where the first route of the same step had ended
  with no overflow. Attempt A (r29) had passed this step on the same top
  sources with other channel views.
* Commit 42b3750 gives the flow's and the ECO's incremental routes the
  same allowance for overflow as the first route
  (``flow/dwarka_tqa/pre_global_route.tcl``). It also holds the top ECO of
  trial r31 (eco6: two diodes beside each clock port's far trunk gate,
  trunk link buffers on the free sites nearest their drivers) and the
  coupling check's corrected cross-check. The clone was fast-forwarded to
  it, and ``make eco-tqa_channel abstract-routed-tqa_channel eco-dwarka_tqa
  views-dwarka_tqa`` (07:04 to 08:15) redid the top from its global route
  on. The first global route again ended with no overflow, and no
  incremental route of the base or of the ECO wrote a congestion report,
  so none left overflow to the detailed router. The channel's stages were taken as built, since no input of theirs
  differs in content between the two commits (the content stamps).
* A dry run, ``make -n signoff SIGNOFF_FLAGS=--record``, in the clone at
  07:02 ran both sign-off commands for real, because the target's recipe
  names ``$(MAKE)``, and rewrote ``runs/signoff.csv``. The file was restored
  from the commit before any sign-off run of this record; commit e161855
  removes the hazard from the Makefile.
* Sign-off: the channel with the release bars (``signoff run
  signoff/tqa_channel.toml --release``, 07:03); the channel's own layout
  checks; the top once with ``--record``, which writes its figures to
  ``runs/signoff.csv`` (sign-off refuses ``--record`` together with
  ``--release``), and then with ``--release`` into a folder of its own; and
  the rest of the own checks and their failing cases (``make -k -j3``),
  which read the top's ``--record`` run, whose layout and extraction are
  those of the ``--release`` run.

The top's ``--record`` run was stopped at 08:54, 38 minutes in, once every
check but DRC had reported (electrical failed, the rest passed): run plain,
sign-off also runs the kit's extra DRC decks, which the release bars leave
out above 10,000 cells, and the top was already failed. It wrote no
figures, and ``runs/signoff.csv`` is unchanged. Its folder kept the grid
and IR results, from which the IR drop and current density checks read;
the timing checks and the coupling check read the ``--release`` run's
folder, renamed to ``build/signoff/dwarka_tqa`` after that run.

Sign-off
--------

::

    SIGNOFF PASS tqa_channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL dwarka_tqa (not signed off): 29 passed; failed: electrical, record; not applicable: frozen, rebuilt, faults
    FAIL  electrical   17 of 19 items passed, 190 s
            fail slew/func/slow_1p08V_125C: 2 pins over; worst g_deskew[0].u_deskew/wire14805/A 1.023 ns (at most 1), g_deskew[0].u_deskew/wire15553/X 1.019 ns (at most 1)
    FAIL  record       13 of 17 items passed, 0 s
            fail cell_area_um2: 4.841e+05, recorded as 4.7346e+05 (within 9.47e+03)
            fail excepted_endpoints: 479, recorded as 483 (within 0.02)
            fail setup_slack_ns: 0.11301, recorded as 0.39862 (within 0.145)
            fail wire_length_um: 2.5008e+06, recorded as 2.3374e+06 (within 4.67e+04)
    PASS  drc          3 of 3 items passed, 930 s
    PASS  lvs          11 of 11 items passed, 533 s
    PASS  levels       1 of 1 items passed, 0 s

The channel is release 1.1. The top is not: its record fails because it
was not recorded (the figures are release 1.0's), and its electrical check
fails on one chain. ``g_deskew[0].u_deskew/wire15553``, an
``sg13g2_buf_1`` that the ECO's last slew repair added, stands at (2266.6,
1292.8) and drives 690 um to ``wire14805`` at (1627.2, 1243.6): the
legalisation after that repair moved it off the partition where the repair
had put it. It is the same kind of miss as attempt A's (1.198 ns at
``wire14522``), one repair round later.

==================================  ==============  ==============
Figure (sign-off)                   Channel         Top
==================================  ==============  ==============
Setup, slow / typical / fast        +0.105 /        +0.113 /
                                    +0.622 /        +2.107 /
                                    +0.911 ns       +2.890 ns
Hold, slow / typical / fast         +0.215 /        +0.243 /
                                    +0.131 /        +0.153 /
                                    +0.054 ns       +0.079 ns
Cell area                           361,612 um2     484,104 um2
Wire length                         991,905 um      2,500,836 um
Power (own activity)                28.24 mW        162.5 mW
Die area (goal)                     806,098 um2     6,041,731 um2
==================================  ==============  ==============

The top's setup worst path runs from ``g_evt[1].u_skid/out_valid`` to
``u_log/spare_data_q[10]``.

Own checks
----------

=========================  ============================  ============================
Check                      Channel                       Top
=========================  ============================  ============================
Clock trunks               PASS, 0 of 285                FAIL, 14 of 612
Clock slew                 PASS, worst 0.235 ns (slow)   PASS
Flat timing, 16 scenes     PASS, slow setup +0.050 ns    FAIL, slow func setup -0.100
                           (0.1.4), fast hold +0.022 ns  ns with 0.1.4 (+0.113 ns with
                                                         0.1.3)
Hold-buffer area           PASS, 3.43%                   PASS, 5.30%
IR drop                    PASS, 0.095% / 0.092%         PASS, 0.232% / 0.137%
Current density            PASS, Metal1 23.6%            PASS
Channels                   PASS                          FAIL, 2 stretches
Strict antennas            PASS, no gate                 PASS, no gate
Scan shift                                               PASS
Channel scan outputs                                     PASS
in func
Top scan inputs in func                                  PASS
Coupling screen                                          PASS
Failing cases              all caught but one        
                           (test-check-func-scan-in,
                           below)
=========================  ============================  ============================

The top's trunk misses are eight trees (``g_deskew[2]`` ``t4_clk`` with
112.0 um off the trunk layers the largest) and six two-pin links of 10.1
to 11.0 um. The plain stretches are the gap under ``u_ch3`` (113.4 um, no
rows over 810.7 um) and the spine's east end (139.86 um, rows without
logic over 379.7 um).

Flat timing with the kit's Liberty 0.1.4 misses at the top's slow ``func``
setup by 0.100 ns (TNS -0.150 ns) at ``u_log/spare_data_q[10]``, the path
that sign-off reads at +0.113 ns with the platform's 0.1.3. The top's ECO
repairs against both revisions as corners of one session; after its repair
at global route it estimated the worst slow setup at +0.259 ns (0.1.4) and
+0.278 ns (0.1.3), at ``u_ch3/scan_in[0]``.

``test-check-func-scan-in`` could not plant its fault on this netlist: its
pattern wanted ``.A(scan_en))``, and the netlist writer put each scan
enable buffer's input pin first this time (``.A(scan_en),``). Commit
49f78dc matches either form; run with it on this netlist, the failing
case was caught. Every other failing case caught its fault.

What failed or was not run
--------------------------

* The top fails sign-off (electrical, and record, which was not written)
  and three own checks: clock trunks, channels and flat timing at 0.1.4.
* The top's ``--record`` run was stopped before its DRC ended, and no
  figures were recorded.
* The hand-off (``make handoff``, the integration tables and the view
  readings) was not rebuilt: the top is not released, and doc/integration.rst
  stays release 1.0's.

runs/r32_dwarka_tqa.png is the top of this build, drawn by
scripts/layout_picture.py from its final database; the channel of release
1.1 draws the same picture as doc/layout_tqa_channel.png.
