r37: hand-off of release 1.1, gathered and read back
=====================================================

``make handoff`` and ``make -k handoff-readings`` ran in the clean clone of
run r37, fast-forwarded to commit 0fca61b, whose only changes after the
release commit ec80d79 are records, documents and the clock table's root
list (``scripts/handoff/integration_tables.py``). Nothing upstream of the
views was rebuilt. ``make integration-tables`` had first written the
generated tables of ``doc/integration.rst`` from the release (committed in
0fca61b); the collector refuses a checkout with uncommitted changes, and
did so once before that commit.

Gathering
---------

``make handoff`` gathered 22 files, 246.9 MB, into ``build/handoff``::

    Hand-off of dwarka_tqa, built from commit 0fca61ba6162f592b5821eabbf0a4a17e8a3630d

    sign-off of dwarka_tqa: PASS (version 1.6d, 44 inputs unchanged)
    sign-off of tqa_channel: PASS (version 1.6d, 38 inputs unchanged)
    clock trunk report of dwarka_tqa: FAIL, 612 trunks, 11 failing

Readings
--------

===========================  ==========  ====================================================
Reading                      Result      Figures
===========================  ==========  ====================================================
LEF with GDS, KLayout        PASS        3,140.16 x 1,924.02 um in both; 374 pins, each LEF
                                         shape matched by a GDS pin shape and label;
                                         ``tqa_channel`` placed 4 times, its 234 cells equal
                                         to the channel's release GDS
Liberty, OpenSTA             PASS        slow, typ, fast: one cell, 372 signal pins with
                                         the LEF's names
Netlists and SPEF, flat      PASS        25 of 25 result lines equal to the release's
timing                                   (slow and fast, ``func`` and ``shift``, both
                                         Liberty revisions)
Port margins against         FAIL        32 port groups agree, 40 differ, none with the
sign-off                                 view off its own timing
===========================  ==========  ====================================================

::

    read_layout dwarka_tqa: PASS
    PASS block tqa_channel: 4 placements, 234 cells and 166768 shapes of its own, identical to .../tqa_channel/eco/6_final.gds
    read_liberty dwarka_tqa_slow.lib: PASS
    same_timing: PASS, 25 lines of the release
    port_margins dwarka_tqa: FAIL, 32 agree, 40 differ, 0 with the view off its own timing

The port margins differ for the reason that runs/handoff_views.rst gives
for the r17 release: the views carry none of the grade's derates. Here the
model term (view against the top's own underated timing) is -0.052 to
+0.076 ns and the derate term +0.054 to +0.534 ns. The integration notes
tell the integrator to budget with sign-off's port margins.

Not read again for release 1.1: the sinks of ``clk_ro`` behind the fast
view's insertion range (the integration notes say so).
